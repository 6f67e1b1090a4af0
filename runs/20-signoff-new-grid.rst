===================================================================
Run 20: both levels signed off on the slice's new grid, with checks
===================================================================

The layouts of run 19 (the slice with M5 straps over its SRAMs, the top laid out on the new slice's views) taken
through ``make signoff SIGNOFF_JOBS=6`` at commit ``5487a3d``: the whole sign-off run of each level, slice first,
with ``make checks`` beside them on the same layouts, and the figures written to ``runs/signoff.csv``. It failed at
the top and in one own check; both are mended, and the top and the own checks were run again on the mended layout. A clean clone
at ``8e425f1`` (flow and RTL unchanged) rebuilt both levels from synthesis in about 20 minutes to the same files:
the synthesized and final netlists, the final DEFs and SPEFs and the slice's timing views have the same checksums
as the layouts signed off here; only the GDS files differ, in the dates that they carry.

Sign-off
========

The slice passed its whole run (43 minutes):

.. code-block:: text

   SIGNOFF PASS tub_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its worst setup is +13.7 ps at SS (capture and function), its worst hold +8.1 ps at FF (shift), its power 10.82 mW
in the workload with the SRAMs at 4 mW, and its static drop at 1.0 times 0.205%.

The top failed its first run, on the electrical check alone:

.. code-block:: text

   SIGNOFF FAIL tub (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record
   fail slew/func/SS: 12 pins over; worst u_slice1/egress_in_data_data[134] 0.3127 ns (at most 0.2733)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: lnk_h2d_req_valid

Both were in the flow's own last report, which printed the slew violators and went on. Bits 134 and 184 of the egress
data lane leave each slice through output buffers placed away from their pins (bit 134's about 35 um, Manhattan), so the slice's view gives
312 ps of slew into the next slice's input pin, whose view allows 273 ps (279 ps for bit 184). ``lnk_h2d_req_valid``
reaches a clock gate's enable, which the flow keeps untouched, so the port buffering passed it over
(``RSZ-0085`` in the clock tree stage) and the port drove two logic pins straight.

A last stage of the top, ``11_fix`` (``flow/fix.tcl``), now follows leakage recovery on its extracted wires. It gives
the port's two logic pins a fast buffer of their own (a BUFx3 in front of all its loads had cost the path through
``lnk_h2d_req_valid`` 25 ps and left -4.6 ps; with the buffer on the logic pins alone and of SLVT drive, +19.6 ps in the
flow), buffers each over-limit slice-to-slice net a quarter of the way from the driving pin, routes only the touched
nets again, and fails on any slew, capacitance or fanout violator left. 13 buffers went in, the route closed clean,
and the flow read +19.6 ps of setup and +11.7 ps of hold after it.

The top's second run, on these layouts (``make signoff-tub SIGNOFF_JOBS=6`` at commit ``4cc3d30``):

.. code-block:: text

   SIGNOFF PASS tub: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its worst setup is +15.2 ps at SS (function and capture) and its worst hold +14.0 ps at FF in every mode, the same
paths and figures as in the failed first run, so the last fixes left every worst path alone; power 94.4 mW in the
workload, static drop at 1.0 times 1.64%, 40,408 placed cells. The DRC deck ran on 337 of the die's 1,682 windows.
Both levels' figures are in ``runs/signoff.csv``. The own checks were run again on the mended top (``make -k
checks``) with the results below.

The own checks
==============

``make signoff`` failed, as it must when a part fails: ``function-ir`` stopped with a Python error
(``NameError: name 'boundary' is not defined``) in the path that runs its own flat power session. Run 19 had used
only its ``--reuse`` path, so that path had never run. The name is now set, and ``make function-ir`` was run again
alone on the same layouts and the activity of this run's ``idle-power``. Every other check passed on the first try:

.. code-block:: text

   scan-shift PASS tub_slice: 8 chains, 7522 scan flops, 15084 bits compared over two shifts of 1882 with a capture
     between, 0 chains wrong, 0 tclk_phase errors
   scan-shift PASS tub: 68 chains, 64676 scan flops, 176784 bits compared over two shifts of 2250 with a capture
     between, 0 chains wrong, 0 tclk_phase errors
   scan-map PASS: tub, 64676 scan cells on 68 chains of 940 to 1125 cells; 4500 top cells and 8 x 7522 in the
     slices, 20018 routed slice pins held against the top's wires, 6 registers outside the chains
   reset-x PASS tub: 0 of 9 control outputs unknown in 400 clk cycles after both resets at their minimum lengths
   slvt-share PASS tub_slice: 500 SLVT of 40942 standard cells (1.2%, limit 35%)
   slvt-share PASS tub: 227 SLVT of 40395 standard cells (0.6%, limit 35%)
   flat-timing PASS: func, setup 10.4 ps at SS, hold 8.9 ps at FF, core clock skew 83.0 ps at SS over 64625
     registers (4433 top, 60192 in slices; target 100 ps), routed parasitics
   idle-power PASS: idle standard-cell power is 13.9% of full load at SS (limit 15%, leakage included), 10.1% at TT
   shift-ir PASS: worst static drop in shift at 1.25 times the random-data power: tub_slice 0.108% (VSS, limit 0.4%),
     tub 1.115% (VDD, limit 2.0%); sum 1.223% (limit 3.0%)
   function-ir PASS: worst static drop in function at 1.25 times the workload's power: tub_slice 0.330% (VSS, limit
     0.4%), tub 1.922% (VSS, limit 2.0%); sum 2.251% (limit 3.0%); SS, routed parasitics, u_slice7's activity in
     the slice
   equiv-final: the routed netlists of both levels against the RTL, each through its copy without the inferred
     clock gates: four proofs, each with the verdict EQUIVALENT (scan_en held at 0)

Function IR drop
================

With the M5 straps over the SRAMs the slice's worst point is no longer an SRAM pin: 1.50 mV on VDD at a clock leaf
buffer and 1.66 mV on VSS at 1.0 times, 12.02 mW with the SRAMs at 4 mW each, 0.330% at 1.25 times (0.449% on the
layouts of run 18). The top reads 1.922% (1.857% in run 18), its worst point a link merge register's VSS pin in the
east strip, 0.078 points under its share. The item that stood in ``signoff/pending`` is removed.

Idle power
==========

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - Run 18
     - Run 20
   * - Idle over full load
     - 14.9%
     - 13.9%
   * - Standard cells at idle (mW)
     - 6.011
     - 5.360
   * - of it the slices and the top (mW)
     - 4.098 and 1.914
     - 3.608 and 1.752
   * - Clock network at idle (mW)
     - 3.315
     - 2.841
   * - Leakage at idle, with the SRAMs' (mW)
     - 3.967
     - 3.758
   * - Standard cells at full load (mW)
     - 40.408
     - 38.676

Idle power at SS is 13.9% of full load, under the 14.0% that the block is to keep as margin. The RTL did not change:
the gain came with the slice's new layout (run 19), whose idle power fell from 4.098 to 3.608 mW for the eight
slices, most of it in the clock network, with 58 fewer clock buffers and 1,180 fewer hold cells in each slice. The
new grid changed the slice's placement and so its tree; the share of each cause in the gain was not separated. The
margin is therefore not designed in, and a later layout of the slice can lose it.

The second gating attempt (``runs/20-top-gates.patch``, not merged) is the first without the coordinator's notice
gate: five gates on 160 of the top's ungated flops (the distributor's credit and pending inputs and its stream, tag
and notice state, the link merge's request inputs of slices 1 to 3 and 5 to 7, its request outputs and its response
outputs), laid out on the slice of this run. The top then routed clean (0 violations), but the ECO ended at -251.9 ps
of setup: the distributor's credit gate takes as its enable the credit outputs of all eight slices, which arrive
across the die (``u_slice6/credit_pending`` at 834 ps, then 967 ps of repeated wire), and a clock gate's enable must
arrive a setup time before the clock. Its idle power, measured all the same, is 13.4% at SS (the top 1.614 mW at
idle against 1.752 mW): the 160 flops and their leaf buffers cost about 0.14 mW at idle. Registers that capture a
signal from across the die cannot be gated by that same signal without a register stage, which would change the
protocol's latency, so the next step would be to gate only the registers whose enables are local (the stream, tag
and notice state and the link merge's outputs, 56 flops), worth about 0.05 mW. It was not run.

Hand-off
========

``make handoff`` on the final layouts, after the top's second sign-off run (598 s):

.. code-block:: text

   manifest PASS: 46 files in build/handoff/manifest.csv
   handoff PASS: 45 views of both levels in build/handoff, 1226 MB, listed in build/handoff/manifest.csv; read back:
     2 LEF, 18 Liberty, 6 SDC, 2 levels' pins

``scripts/handoff/clocks.py`` (new) reports the clock insertion delays of the whole block, flat, in function and
shift at SS and FF (Integration, Clocks). Its first shift session held ``scan_en`` at 1, through which OpenSTA passes
no clock edge at a clock gate's test enable, so only 1,000 or so pins were reached; its second freed ``scan_en`` at
the port, and the top's core clock mux then passed ``tclk_g0`` to the slices' function clock pins too, so that 45,144
slice registers of groups 1 to 3 were reached by two clocks. The check refused that listing (``clocks FAIL: shift at
SS: 45144 clock pins reached by more than one clock``). The third holds the ten clock muxes on their shift inputs pin
by pin and reaches every register once.

Cells
=====

``make cell-census`` on these layouts (Specification, Placed cells by kind): slice 40,942 placed cells, top 40,408
(40,395 before the last fixes).
It now also counts hold cells by what drives their chain and where it ends; in the slice 1,553 of the 4,180 lie on
scan hops, 1,227 at the SRAMs' inputs and 1,168 on data paths into flops, and in the top 2,162 of the 9,713 lie on
paths from the input ports, 1,540 on scan hops and 4,367 between logic and the data inputs of flops.
