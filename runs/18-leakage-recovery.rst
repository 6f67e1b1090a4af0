===========================================================
Run 18: leakage recovery, and idle power judged at SS
===========================================================

The specification's targets stand at SS, 0.63 V, 100 C, but the idle power check had judged its 15% at TT and
only reported SS, where the layouts of run 16 read 17.7%. This run judges the limit at both corners, finds where the
idle power at SS goes, and adds a last layout stage to both levels that takes it back under the limit. The RTL is
unchanged (commit ``fdb12be``).

Where the idle power at SS went
===============================

On the layouts of run 16, ``make idle-power`` gave 7.562 mW of standard-cell power at idle against 42.81 mW at full
load at SS. Leakage was 3.608 mW of the idle figure (5.670 mW with the SRAMs' 2.062), so half of the idle power at SS
was leakage. Summed from the kit's Liberty tables, SLVT cells gave 48% of a slice's leakage
with 4.4% of its cells, and 75% of the top's with 7.6%. At SS an SLVT cell leaks about 6.5 to 7 times an LVT cell
of the same function and size, and an LVT cell 6.5 to 7 times an RVT one (``BUFx2``: 82.1, 12.9 and 1.9 nW). Most
of those cells sat on paths that had slack to spare after the last repairs and the final wires.

Changes (commits ``40f5550`` and ``d0c16ed``)
==============================================

- ``flow/leakage.tcl``, the last stage of both levels (``9_leakage`` in the slice, ``10_leakage`` at the top),
  takes each cell in order of its setup slack and moves it from SLVT to LVT, and in a second pass from LVT to RVT.
  The three flavours share footprint and pins, so no wire moves and the routed database stays clean. A swap stands
  only where every pin of the cell keeps the setup margin at the slow corner (slice 10 ps, the repair margin; top 30
  ps, since sign-off reads some of its paths across the die up to 21 ps worse than the flow), hold keeps its margin
  at the fast corner and the output slew stays under 200 ps. The clock tree, its gates, the clock mux and the
  drivers of output ports keep their cells. Swaps on any path that the slower slews left under the floor are
  undone.
- The route and ECO stages write their own SPEF, and the leakage stage writes the final files.
- The top's ECO goes on while slew, capacitance or fanout violators remain, up to five rounds.
- ``scripts/power_idle.py`` fails when idle power is over the limit at SS or at TT.

Layouts on the way
------------------

- The first slice swap left the output-port drivers free. One of them (``output5438``, ``egress_out_data_data[172]``)
  went to RVT, and at the top its pin drove the channel wire to the next slice with 328 ps of slew against the
  kit's 320 ps, in six slices, and its ECO needed 47,721 cells (39,798 before). Output-port drivers now keep their
  cells, since their load lies in the level above.
- Protecting every cell on a port path of the slice (17,852 cells) kept most of the savings away: slice leakage fell
  only from 0.362 to 0.279 mW (summed from the Liberty tables), against 0.206 mW without it. Allowing port paths to
  lose 10 ps of their old slack gave 0.261 mW. Neither was kept, because the top is laid out against the slice's new
  views anyway. The slice's port paths keep its 10 ps margin against their budgets like every other path.
- With the new views the top's ECO read +0.3, +23.3 and -0.4 ps after its three rounds, the third leaving three
  slew violators of up to 354 ps on long wires that its route had drawn. Rounds four and five ended clean at
  +23.3 ps, with 7 and 2 cells changed.

Result
======

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16/17
     - Run 18
   * - Idle over full load, SS
     - 17.7%
     - 14.9%
   * - Idle over full load, TT
     - 10.9%
     - 11.0%
   * - Standard-cell power at SS, idle and full load (mW)
     - 7.562 and 42.81
     - 6.011 and 40.41
   * - Standard-cell leakage at SS, idle (mW)
     - 3.608
     - 1.905
   * - SLVT cells, slice and top
     - 1,843 (4.4%) and 3,006 (7.6%)
     - 560 (1.3%) and 219 (0.5%)
   * - Slice sign-off: setup, hold (ps)
     - +7.9, +9.7
     - +11.7, +9.8
   * - Top sign-off: setup, hold (ps)
     - +41.4, +9.2
     - +16.4, +15.0
   * - Flat timing: setup, hold (ps); core skew (ps)
     - +43.4, +9.9; 89.1
     - +10.7, +10.3; 79.9
   * - Placed cells, slice and top
     - 42,237 and 39,798
     - 42,237 and 39,924

.. code-block:: text

   idle-power PASS: idle standard-cell power is 14.9% of full load at SS (limit 15%, leakage included), 11.0% at TT
     SS idle: standard cells 6.011 mW (leakage with the SRAMs' 3.967, clock network 3.315; slices 4.098, top 1.914)
     SS workload: standard cells 40.408 mW (leakage with the SRAMs' 3.754, clock network 14.356; slices 30.971, top 9.437)

The flat timing's worst setup path now lies inside slice 1 (``u_table.state_q[15][0]`` to the commit sequencer's
``staged_withdrawn_q[3]``, +10.7 ps, against +11.7 ps in the slice's own sign-off), since the slice's paths were
slowed to its 10 ps floor. The top's flow ended at +22.9 ps on the link's request credit inputs.

Sign-off
========

Both levels passed a whole sign-off run on these layouts, the slice first (``make signoff-tub_slice
SIGNOFF_JOBS=6``, 43 minutes, then ``make signoff-tub SIGNOFF_JOBS=8``, 58 minutes).

.. code-block:: text

   SIGNOFF PASS tub_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS tub: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The slice's worst setup path is ``rst_n`` to ``grant_data_q`` (+11.7 ps at SS), its worst hold in the ownership
queue (+9.8 ps at FF). The top's worst setup is the scan port ``scan_in[28]`` into slice 3 in function and capture
(+16.4 ps at SS, against the half period that the scan ports keep outside), and its worst hold a host response
register of the link merge (+15.0 ps at FF). Bench, gate-level simulation (24 of 24 at each level), mutants (slice
96.7% and 85.0% in control logic, top 93.3% and 95.0%) and coverage came out as in run 17. Static IR drop in function
is 0.20% in the slice and 1.43% at the top (1.52% in run 16), and in shift at 1.25 times 0.098% and 1.132%
(``make shift-ir``). In ``runs/signoff.csv`` the slack, power, cell area and wire length figures of both levels
changed with the layouts.

The other own checks passed on the new layouts: scan shift through every chain of both levels with a capture between
(8 and 68 chains), the scan map, the four-state reset run, the SLVT share and the equivalence of both routed netlists
with the RTL (``make checks``).

What is left
============

Idle power at SS passes by 0.1 point. A report by instance over the same idle activity (a scratch session at SS,
not kept) puts 1.13 mW of the top's 1.92 mW in its core clock tree, about 210 buffers that run every cycle to the
top's ungated registers, the clock gates and the eight slices' clock pins, and 0.23 mW of each slice's 0.50 mW in
the slice's own tree (the trunks to the root gates and the SRAMs' clock branch). Leakage is now 0.15 mW at the top
and 0.22 mW in each slice. The clock tree's LVT buffers keep their cells, since the root gates' enables come from
the ports and every picosecond of tree below a gate is lost on those paths. More margin would need RTL gating of
the branches that still run at idle, which was not tried.

CI on a clean clone of ``0849bea`` with an empty ``HOME`` (``.ci/run``) passed in 18 minutes 25 seconds.
