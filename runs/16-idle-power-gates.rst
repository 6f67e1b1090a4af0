=====================================================================
Run 16: clock gates for idle power, both levels signed off again
=====================================================================

Idle power stood at 18.0% of full load at TT against the specification's 15% (runs 08 and 15). This run finds where
the idle power went, gates it in the RTL, lays out both levels again and signs them off, with the project's own checks
on the new layouts.

Where the idle power went
=========================

On the layouts of runs 08 and 15, rebuilt from the committed files on a new machine with the same figures (the top's
ECO stage again gave 38,562 cells and +35.7 ps in the flow), ``make idle-power`` again read 18.0% at TT: 8.995 mW at
idle (slices 5.415, top 3.580) against 50.05 mW at full load. A breakdown by instance of slice 0 over the idle run's
activity (a scratch session, not kept) gave 0.667 mW, of which 0.304 mW was the buffers of the slice's root clock
tree, 0.105 mW the snoop responder's flops and 0.070 mW the slice's input registers. The synthesized netlists show
why: synthesis turns a register's load enable into a clock gate, but not where the register also has a synchronous
reset, nor where the enable comes straight from a port. Each slice had 205 flops and 60 inferred gates on its root
clock, scattered over the slice, so that the root's tree reached every corner of it; the top had 1,701 flops on the
ungated core clock (the coordinator's vote registers, the link merge's message counts, the event counters and
snapshot, the delay lines and others).

Changes (commits ``0dfe1a7`` and ``fdb12be``)
=============================================

- Slice: a snoop gate for the snoop responder and the table's snoop hit register, open on an arriving snoop, a
  response grant, or while the responder reports a snoop in flight, and a boundary gate for the host response, grant
  and outcome input registers and the slice number. The root now drives only the gates, the SRAMs, the data store's
  read control and the control gate's hold count.
- Top: gates on the coordinator's vote registers (one per slice), settle line and decision, completion and tag-state
  registers; on the link merge's snoop and response input payloads, arbiter state, message counts and arrival delay
  line; on the distributor's free-entry counters; on each event counter, the snapshot and the APB read data.
- Every enable is a superset of its registers' load condition, open in reset too; Specification, Clock selection and
  gating lists them.
- The link merge's transport register to the slices is now four equal copies, one per column of slices.

Layouts on the way
------------------

- The top gates alone, with the old slice: at global route the top missed setup by 190 ps, from the transport
  register (``host_snp_addr``) to slices 0 and 4. The placer had put the register at x = 501 um, near the east-edge
  input registers that feed it: a net's bounding box does not grow while a register moves inside it, and the one net
  into the register pulled it east. The route was stopped.
- Both levels' gates and the transport register in two copies (west and east halves): -453 ps at global route. The
  grant register behind the count gate was clocked at 812 ps against about 700 ps for ungated registers, and the
  response half of the copies again sat at x = 457 to 494 um, 400 um from slices 0 and 4. The route was stopped.
- Four copies, one per column, with the registers that launch the paths across the die (the coordinator's transport
  register, the grant register and the grant delay lines) back on the core clock: -58 ps at global route, on scan
  inputs in function mode, and +33.9 ps at SS after the first of the ECO's rounds (the next two changed 15 cells).
  This is the layout signed off below.

The flow's constraints also gave the fabric and link inputs 40 ps of extra hold margin in function (commit
``6a27b08``), for the flat timing check below.

Slice sign-off
==============

``make signoff-tub_slice SIGNOFF_JOBS=6`` with ``--record``: **SIGNOFF PASS**, 27 checks passed (frozen, antenna,
rebuilt, levels, goals, faults and record not applicable).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 08
     - Run 16
   * - Worst setup, SS (ps)
     - +16.1
     - +7.9
   * - Worst hold, FF (ps)
     - +6.0 (shift)
     - +9.7 (every mode)
   * - Cells after synthesis, placed; flops
     - 30,226, 41,022; 7,519
     - 30,398, 42,237; 7,522
   * - Utilization, routed
     - 59.7%
     - 60.4%
   * - Clock latency, skew, slew (ps)
     - 305, 38.6, 30.3
     - 304, 40.9, 28.5
   * - IR drop from the M6 pins
     - 0.19%
     - 0.20%
   * - Mutants caught (all, control)
     - passing draw
     - 86.7%, 85.0%
   * - Line and branch coverage
     - \-
     - 99.6%, 99.6%

The slice's die is 124.69 x 126.63 um (15,789 um2), against 124.58 x 126.63 um before: the floorplan sizes the core
from the synthesized area at 54% after the scan swap.

Top sign-off
============

The top, with the slice views of this run, went through ``make signoff-tub SIGNOFF_JOBS=8`` with ``--record``:
**SIGNOFF PASS**, 29 checks passed (frozen, antenna, rebuilt, faults and record not applicable), in 56 minutes with
the own checks running beside it. Excerpt of the run's summary::

    PASS  slack        63 of 63 items passed, 491 s
    PASS  clocks       30 of 30 items passed, 1243 s
    PASS  ir           2 of 2 items passed, 1554 s
    PASS  mutants      2 of 2 items passed, 2470 s
    PASS  drc          3 of 3 items passed, 3330 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS tub: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15
     - Run 16
   * - Worst setup, SS (ps)
     - +39.8
     - +41.4
   * - Worst hold, FF (ps)
     - +5.6 (shift), +9.6 (function)
     - +9.2 (shift), +12.2 (function and capture)
   * - Cells, placed; flops
     - 38,562; 4,179
     - 39,798; 4,506
   * - Standard-cell area (um2)
     - 4,347
     - 4,635
   * - Clock latency, skew, slew (ps)
     - \-, 33.9, \-
     - 722, 54.0, 29.1
   * - IR drop from the bumps
     - 1.42%
     - 1.52%
   * - Mutants caught (all, control)
     - 93.3%, 90.0%
     - 93.3%, 95.0%
   * - Line and branch coverage
     - 99.6%, 98.5%
     - 99.6%, 97.7%
   * - Router violations, DRC markers judged
     - 0, 0
     - 0, 0

The top gained 327 flops, the three more copies of the transport register (109 flops each), and 288 um2 of cells. Its
die is 574.13 x 287.01 um (164,780 um2), against 573.70 x 286.74 um: the slices are 0.11 um wider, and the die one row
(0.27 um) higher.

Own checks on the final layouts
===============================

Each was run on the final netlists and parasitics of both levels of this run (``make`` targets of the same names), and
each refused its bad input again (``make checks-bad``).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Limit
     - Verdict
   * - Idle power (TT; SS beside it)
     - 10.9%: idle 5.391 mW (slices 3.360, top 2.031) against 49.27 mW; 17.7% at SS
     - 15% at TT
     - pass
   * - Flat timing, func
     - setup +43.4 ps at SS, hold +9.9 ps at FF
     - slack >= 0
     - pass
   * - Core skew through the hierarchy
     - 89.1 ps over 64,625 registers (4,433 top, 60,192 in slices), SS
     - 100 ps
     - pass
   * - Scan shift, slice and top
     - every chain, no wrong bit, ``tclk_phase`` right at every edge, over two shifts with a capture between
     - no wrong bit
     - pass
   * - Scan map
     - 7,522 scan cells on 8 chains (slice), 64,676 on 68 (top)
     - every cell once
     - pass
   * - Four-state reset
     - 0 of 9 control outputs unknown after both resets at their minimum lengths
     - none unknown
     - pass
   * - SLVT share
     - slice 4.4%, top 7.6%
     - 35%
     - pass
   * - Static IR drop in shift, at 1.25 times
     - slice 0.096%, top 1.068%
     - 0.4%, 2.0%
     - pass

Idle power fell from 18.0% to 10.9%: the slices from 5.415 to 3.360 mW and the top from 3.580 to 2.031 mW, while full
load fell from 50.05 to 49.27 mW. The clock network's share of idle power fell from 4.48 to 3.32 mW. The flat timing
hold that missed by 9.5 ps on link inputs in run 15 now passes; its worst hold is inside slice 0 (+9.9 ps). The core
skew through the hierarchy rose from 75.7 to 89.1 ps, the spread running from a slice register at 540 ps to an SRAM
clock pin at 629 ps; which branches moved was not traced.

The scan shift simulation now shifts a second time after a capture: ``scan_en`` falls with every clock stopped, one
pulse of ``clk`` captures, ``scan_en`` rises again, and the chains shift a fresh pattern, compared once it has filled
each chain; ``tclk_phase`` must name group 0 before the first pulse after the capture. The bad input that it is seen
to fail on (a clock gate's test enable tied low) fails both shifts; no bad input was made that fails only the shift
after the capture.

CI
==

``.ci/run`` on a clean clone of commit ``64678d1``, with an empty ``HOME``, passed in 14 minutes 48 seconds. Its
mutant draw on the top caught the same share as the sign-off run, with three survivors: the test clock generator's
group 2 pulse (it moves only along the chains, which the RTL ties low), the APB reset synchronizer's test-mode bypass
stuck at 0 (the same reset results) and the slice control gate's hold count loaded with 10 in place of 8 (the gate
stays open two cycles longer, which no port shows).

Mutant survivors and the bench
==============================

The slice's sign-off draw left seven survivors. Two of them change the hit tag of a snoop that hits one particular
entry (entries 16 and 25 under tags that differ in one bit), and one frees an entry after a forwarded read that should
keep it. The snoop_race run now snoops every entry of slice 0 while it holds an Owned line of a voted transaction,
once under a tag and once under its complement, and expects each such transaction to abort; and after the snoop of an
Evicting line it sends a new use of that line, which must conflict. Both levels' bench checks pass, and the twelve
runs take about 25 s in the simulator. ``signoff run --only lock,design,bench,mutants`` on each level then gave:

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
   * - Slice, all modules
     - 26 of 30 (86.7%)
     - 28 of 30 (93.3%)
   * - Slice, control logic
     - 17 of 20 (85.0%)
     - 17 of 20 (85.0%)
   * - Top, all modules
     - 28 of 30 (93.3%)
     - 28 of 30 (93.3%)
   * - Top, control logic
     - 19 of 20 (95.0%)
     - 19 of 20 (95.0%)

The two hit-tag mutants are caught. The third still survives: in a scratch copy with the mutation in every entry the
new check fails, but sign-off's mutant sits in one entry's free request, which the kept entry of the run is not. It
is listed in Verification, Bench runs, with the other survivors, which change power only, move only along the chains
or give the same reset.

The whole sign-off runs above used the bench from before this change. With the new bench, the lock, design, bench,
mutants and gatesim checks (the bench on the final netlists, 24 of 24 items at each level) were run again at each
level with ``--only`` and pass.

RTL freeze
==========

The RTL is frozen again, at commit ``fdb12be`` (2026-12-23), the last commit of this run under ``rtl/``; runs 11 to 15
were on the freeze at ``b390693``. Every figure above is on the new freeze. At the freeze the slice has 30,398 cells
after synthesis (7,522 flops) and 42,237 placed cells, on a die of 124.69 x 126.63 um (15,789 um2), and the top's
die is 574.13 x 287.01 um (164,780 um2), the figure that can join the limits as the goal on ``die_area_um2``
(Specification, Outline at the RTL freeze).

Next
====

The idle power at SS (17.7%) is above 15%, mostly from leakage, which at SS is more than twice that at TT (5.67
against 2.52 mW with the SRAMs'); the specification judges the limit at TT. The proof of the stitched slice against
the RTL (``make ci-equiv``, 600 s) again ended undecided on this RTL (exit 2, the search for a register relation out of
its share at 478 s, 964 registers without a partner, the inferred clock gates among them), and again with a budget of
1,800 s (out of its share at 1,180 s); it stays a listed miss.
