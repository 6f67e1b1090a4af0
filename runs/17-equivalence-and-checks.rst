========================================================
Run 17: equivalence through the ungated copy, and checks
========================================================

Run 17 changes no RTL and no layout. It closes the proof of the stitched slice against the RTL, gives the scan
shift simulation a bad input that only the shift after a capture can see, traces the core skew of run 16, and adds
a bench test for the last slice mutant that the bench could not see. Both levels then passed a whole sign-off run on
the layouts of run 16 with the final bench.

Sign-off
========

.. list-table::
   :header-rows: 1
   :widths: 14 18 12 12 44

   * - Level
     - Verdict
     - Setup (ps)
     - Hold (ps)
     - Bench, mutants and coverage
   * - tub_slice
     - SIGNOFF PASS, 27 checks, 39 minutes at 6 jobs
     - +7.9
     - +9.7
     - gatesim 24 of 24; mutants 29 of 30 and 17 of 20; lines 99.6%, branches 99.6%
   * - tub
     - SIGNOFF PASS, 29 checks, 59 minutes at 8 jobs
     - +41.4
     - +9.2
     - gatesim 24 of 24; mutants 28 of 30 and 19 of 20; lines 99.6%, branches 97.7%

.. code-block:: text

   SIGNOFF PASS tub_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS tub: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every figure of the record file (``runs/signoff.csv``) came out as in run 16, so the file is unchanged.

Equivalence of the stitched slice
=================================

The direct proof of ``build/tub_slice/5_scan_stitch.v`` against the RTL had ended undecided (exit 2) since run 16,
at 600 s and again at 1,800 s. The same happened to the synthesized netlist, so layout was not the cause. The
checker named the 964 inferred clock gates (``clockgate$_N``) among the registers that it could not pair, and found
no relation between the registers in its time. Synthesis inserts these gates after its last stage written for the
proof, so its hints lead only up to a netlist without them.

The proof now goes through a middle point. ``scripts/ungate_clocks.py`` writes a copy of the netlist in which each
inferred gate is removed and each of its registers takes the gate's input clock and a multiplexer that reloads the
register's own value while ``ENA`` and ``SE`` are both low. Two proofs follow, and both must pass:

.. list-table::
   :header-rows: 1
   :widths: 34 36 15 15

   * - Proof
     - Claim
     - Stitched slice
     - Synthesized top
   * - Netlist against the ungated copy
     - registers paired one to one, each clock gate taken as the enable of its registers, ``scan_en`` at 0
     - proved
     - proved
   * - Ungated copy against the RTL
     - the job of earlier runs with the synthesis hints, from reset, ``scan_out`` off both sides
     - proved
     - proved

Together they prove the netlist equal to the RTL under the same assumptions as the direct job (clock gates as
enables, glitches left to the crossing check). The copy needs no trust of its own, since the first proof covers it.
``make ci-equiv`` runs both levels and the bad input in 70 s. The bad input holds the first inferred clock gate of
the slice open (``ENA`` tied high), and the second proof answers ``NOT-EQUIVALENT (exit 1)`` on it. The stitched
netlist of the top is also proved, run by hand. On the routed netlists the copy also drops the clock tree buffers
behind each inferred gate (964 in the slice, 170 at the top), and ``make equiv-final`` proves both levels in 15 and
7 s. Sign-off's own equiv and rtl checks prove them as well.

Scan shift after a capture
==========================

The scan shift simulation has shifted a second time after a capture since run 16, but its only bad input (a clock
gate's test enable tied low) failed both shifts. The simulation now counts wrong bits and ``tclk_phase`` errors after
the capture apart, and the new bad input clocks the top's test clock counter by ``tclk`` or ``clk``, as a wrong clock
mux would. The capture pulse then advances the counter, so the groups shift out of turn afterwards.

.. code-block:: text

   scan-shift FAIL tub: 68 chains, 64676 scan flops, 176784 bits compared over two shifts of 2250 with a capture
   between, 68 chains wrong, 9001 tclk_phase errors; after the capture 44129 of 44129 wrong bits and 9001 of 9001
   tclk_phase errors (build 369 s, run 14 s)

``make scan-shift-bad`` passes only if every wrong bit and phase error of this case falls after the capture. Both
levels still pass on the final netlists of run 16, with no wrong bit and no phase error in either shift.

The kept entry of a snooped Evicting line
=========================================

The slice's mutant ``read_free_after`` stuck at 1 in one entry's free request frees that entry after a snoop has
taken its data while its DirtyEvict is still outstanding. The entry should be kept until the host answers. The
bench had checked this on one entry only, so the mutant survived whichever entry the draw chose. snoop_race now fills
slice 0 with 48 committed lines, holds their write pulls, and snoops each line once its DirtyEvict has reached the
host. A new use of each snooped line must wait while the table is full and end in a conflict once one write pull has
freed an entry, and every write pull must then return ``bogus`` data. The run fails unless every entry index held such
a line. Since a slice has at most 16 DirtyEvicts outstanding, which Interface now states, the lines are snooped in
three rounds of 16, and only the first meets a full table.

A scratch copy of the RTL with the mutation in one entry failed snoop_race for each of the 48 entries in turn. The
run takes about 870 cycles more. In the sign-off draws with ``--only lock,design,bench,mutants``:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Draw
     - Before
     - After
   * - Slice, all modules
     - 28 of 30
     - 29 of 30
   * - Slice, control logic
     - 17 of 20
     - 17 of 20
   * - Top, all modules
     - 28 of 30
     - 28 of 30
   * - Top, control logic
     - 19 of 20
     - 19 of 20

The survivors left are those listed in Verification, Bench runs. The Evicting sweep, like the tag sweep before it,
runs in slice 0 only.

Core skew of run 16
===================

The core skew through the hierarchy rose from 75.7 to 89.1 ps in run 16. The arrivals of the flat timing run at SS
show where the spread lies:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Clock pins
     - Earliest (ps)
     - Latest (ps)
   * - Top registers
     - 546.7
     - 599.3
   * - Slice registers, west column (slices 0 and 4)
     - 540.0
     - 580.3
   * - Slice registers, east column (slices 3 and 7)
     - 555.6
     - 595.7
   * - SRAM clock pins, all slices
     - 609.0
     - 629.1

The spread runs from a slice 4 register to an SRAM of slice 7. Without the SRAM clock pins it would be 59.3 ps. In
each slice the SRAM pins arrive 29 to 34 ps after the slice's latest register, because they hang on a copy of a leaf
buffer that is placed at the macro's clock pin once the tree is built (``flow/clock_tree.tcl``). The copy is driven
from the leaf buffer's source net, whose wire out to the macro adds the delay. The top adds 15.6 ps from the west
column of slices to the east one. The figure is within the 100 ps limit, so the layout is left as it is. Placing
the copy halfway between the leaf buffer and the macro would shorten that wire. It was not tried, since it needs a
new slice layout and sign-off.

CI
==

``.ci/run`` on a clean clone of commit ``80fd046``, with an empty ``HOME``, passed in 16 minutes 44 seconds. Its
equivalence step proved the stitched slice and the synthesized top and refused the bad input, and its mutant draw on
the top caught 28 of 30 and 19 of 20, as in the sign-off run.
