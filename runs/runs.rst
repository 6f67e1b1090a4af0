====
Runs
====

One row for each run that decided something. Timing is at SS (0.63 V, 100 C) against the 1.176 ns clock with 35 ps
of setup uncertainty; before the clock tree it uses ideal clocks and placement estimates. Area is standard-cell area
with the macros, in um2. A dash is a figure that the stage does not give.

.. list-table::
   :header-rows: 1
   :widths: 8 10 10 16 8 9 8 9 8 14

   * - Run
     - Date
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - 01
     - 2026-12-22
     - tub_slice
     - synthesis, 64 entries
     - +1 (estimate)
     - \-
     - \-
     - \-
     - \-
     - 8,409
   * - 02
     - 2026-12-22
     - tub_slice
     - synthesis, 48 entries
     - -4 (estimate)
     - \-
     - \-
     - \-
     - \-
     - 7,637
   * - 03
     - 2026-12-22
     - tub_slice
     - detailed placement
     - +40
     - 0
     - \-
     - 2 (trial global route)
     - \-
     - see 03
   * - 03
     - 2026-12-22
     - tub
     - detailed placement
     - +10
     - 0
     - \-
     - 1 (trial global route)
     - \-
     - see 03
   * - 04
     - 2026-12-23
     - tub_slice
     - sign-off (FAIL: bench, clocks, electrical)
     - +18.9
     - 0
     - +4.7
     - 0
     - 0
     - 9,022
   * - 05
     - 2026-12-23
     - tub
     - sign-off (FAIL: lvs, slack, sdc, structure; drc not ended)
     - -13.8
     - -27.2
     - -112.6
     - 0
     - \-
     - 3,989 and eight slices
   * - 08
     - 2026-12-23
     - tub_slice
     - sign-off with the control gate (FAIL: gatesim, mutants with the older bench, stale pending rows)
     - +16.1
     - 0
     - +6.0
     - 0
     - 0
     - 9,217
   * - 08
     - 2026-12-23
     - tub_slice
     - sign-off again, same layout, new bench (PASS)
     - +16.1
     - 0
     - +6.0
     - 0
     - 0
     - 9,217
   * - 09
     - 2026-12-23
     - tub
     - sign-off (FAIL: drc, V6 spacing in the grid's via arrays)
     - +1.9
     - 0
     - +11.0
     - 0
     - 30,203
     - 4,203 and eight slices
   * - 12
     - 2026-12-23
     - tub
     - sign-off with the grid's cut pitch (FAIL: slack, shift hold at link inputs)
     - +27.2
     - 0
     - -3.3
     - 0
     - 0
     - 4,305 and eight slices
   * - 13
     - 2026-12-23
     - tub
     - route and ECO with shift hold in the flow; slack check only (FAIL: setup, host paths)
     - -33.7
     - \-
     - +5.1
     - 0
     - \-
     - \-
   * - 14
     - 2026-12-23
     - tub
     - two ECO rounds, 35 ps margin; slack check only (FAIL: setup by 0.5 ps)
     - -0.5
     - \-
     - +5.6
     - 0
     - \-
     - \-
   * - 15
     - 2026-12-23
     - tub
     - three ECO rounds; whole sign-off (PASS)
     - +39.8
     - 0
     - +5.6
     - 0
     - 0
     - 4,347 and eight slices
   * - 16
     - 2026-12-23
     - tub_slice
     - snoop and boundary clock gates; whole sign-off (PASS)
     - +7.9
     - 0
     - +9.7
     - 0
     - 0
     - 9,324
   * - 16
     - 2026-12-23
     - tub
     - top clock gates, transport register per column; whole sign-off (PASS)
     - +41.4
     - 0
     - +9.2
     - 0
     - 0
     - 4,635 and eight slices
   * - 17
     - 2026-12-24
     - tub_slice
     - final bench, layout of run 16; whole sign-off (PASS)
     - +7.9
     - 0
     - +9.7
     - 0
     - 0
     - 9,324
   * - 17
     - 2026-12-24
     - tub
     - final bench, layout of run 16; whole sign-off (PASS)
     - +41.4
     - 0
     - +9.2
     - 0
     - 0
     - 4,635 and eight slices
   * - 18
     - 2026-12-24
     - tub_slice
     - leakage recovery after the route; whole sign-off (PASS)
     - +11.7
     - 0
     - +9.8
     - 0
     - 0
     - 9,324
   * - 18
     - 2026-12-24
     - tub
     - leakage recovery after the ECO; whole sign-off (PASS)
     - +16.4
     - 0
     - +15.0
     - 0
     - 0
     - 4,654 and eight slices
   * - 19
     - 2026-12-24
     - tub_slice
     - denser M5 over the SRAMs; leakage stage, not signed off
     - +7.2
     - 0
     - +8.9
     - 0
     - \-
     - 9,248
   * - 20
     - 2026-12-24
     - tub_slice
     - whole sign-off on the new grid (PASS)
     - +13.7
     - 0
     - +8.1
     - 0
     - 0
     - 9,201
   * - 20
     - 2026-12-24
     - tub
     - last fixes after leakage recovery; whole sign-off (PASS after a first FAIL on slew and a port buffer)
     - +15.2
     - 0
     - +14.0
     - 0
     - 0
     - 4,629 and eight slices
   * - 21
     - 2026-12-24
     - both
     - release 1.0: clean clone of 72e9a2e, make signoff with --release (PASS at both levels)
     - +13.7, +15.2
     - 0
     - +8.1, +14.0
     - 0
     - 0
     - as run 20
   * - 22
     - 2026-12-25
     - both
     - flat timing in shift and capture on release 1.0's layouts (PASS in every mode)
     - +10.4, shift +980.6
     - 0
     - +8.9
     - \-
     - \-
     - as run 20
   * - 23
     - 2026-12-25
     - tub_slice
     - area recovery, attempt d; whole sign-off (PASS)
     - +11.0
     - 0
     - +2.5
     - 0
     - 0
     - 9,022
   * - 23
     - 2026-12-25
     - tub
     - area recovery, attempt d; whole sign-off (PASS after attempt c missed setup by 14.6 ps)
     - +12.9
     - 0
     - +1.6
     - 0
     - 0
     - 3,497 and eight slices
   * - 24
     - 2026-12-25
     - both
     - release 1.1: clean clone of d7b93b2, make signoff with --release (PASS at both levels)
     - +11.0, +12.9
     - 0
     - +2.5, +1.6
     - 0
     - 0
     - as run 23
   * - 25
     - 2026-12-25
     - tub_slice
     - Interface repairs (egress stagings, capacity hold, Drop, snapshot clear), outline frozen; whole sign-off (PASS)
     - +2.6
     - 0
     - +1.9
     - 0
     - 0
     - 9,570
   * - 25
     - 2026-12-25
     - tub
     - backlog-first merge grants, one 50 um bump array and a 2 um M8/M9 mesh; whole sign-off: 27 checks passed, drc and mutants unfinished at the stop; its rerun was stopped for run 26, so no verdict
     - +15.3
     - 0
     - +2.1
     - 0
     - 0
     - 3,660 and eight slices
   * - 26
     - 2026-12-25
     - tub_slice
     - six data places (half streams at 1,000), ECO and leakage floor 25 ps; whole sign-off (PASS); idle power 15.1%, over the limit
     - +14.3
     - 0
     - +1.4
     - 0
     - 0
     - 9,820
   * - 26
     - 2026-12-25
     - tub
     - scan inputs of groups 1 to 3 repaired 90 ps ahead; whole sign-off (PASS)
     - +25.1
     - 0
     - +2.7
     - 0
     - 0
     - 3,592 and eight slices
   * - 27
     - 2026-12-26
     - tub
     - bounded waits and idle gates; stopped in the fix stage on two long wires over their slew limit
     - +36.2 (flow)
     - 0
     - +3.6 (flow)
     - 0
     - 0
     - \-
   * - 28
     - 2026-12-26
     - tub_slice
     - snoop decoded in the merge; whole sign-off (FAIL: hold -1.0 ps at FF, three unread snoop address bits); idle
       power 11.7%
     - +6.5
     - 0
     - -1.0
     - 0
     - 0
     - \-
   * - 29
     - 2026-12-26
     - tub_slice
     - hold repaired to 6 ps; whole sign-off (PASS)
     - +11.2
     - 0
     - +3.7
     - 0
     - 0
     - 9,964
   * - 29
     - 2026-12-26
     - tub
     - whole sign-off (PASS); idle power 11.7%
     - +45.1
     - 0
     - +1.3
     - 0
     - 0
     - 3,672 and eight slices
   * - 30
     - 2026-12-26
     - tub_slice
     - run 29's layout with the bench's new cases; whole sign-off (PASS), mutants 93.3% and 85.0%
     - +11.2
     - 0
     - +3.7
     - 0
     - 0
     - 9,964
   * - 30
     - 2026-12-26
     - tub
     - run 29's layout with the bench's new cases; whole sign-off stopped unfinished (22 checks passed, no verdict);
       CI's draw 93.3% and 95.0%
     - +45.1
     - 0
     - +1.3
     - 0
     - 0
     - 3,672 and eight slices
   * - 31
     - 2026-12-26
     - tub_slice
     - the line store port's read turn mended, laid out again; whole sign-off (PASS), mutants 93.3% and 85.0%
     - +13.2
     - 0
     - +1.7
     - 0
     - 0
     - 9,969
   * - 31
     - 2026-12-26
     - tub
     - laid out again; whole sign-off cut off with its machine, no verdict, after its slack check had failed on two
       hold ends at FF (-0.63 ps in function, -1.93 ps in shift)
     - +11.3 (flow)
     - \-
     - -1.93
     - 0
     - \-
     - 3,705 and eight slices
   * - 32
     - 2026-12-26
     - tub_slice
     - run 31's layout again from synthesis on a new machine; whole sign-off (PASS), figures as in run 31
     - +13.2
     - 0
     - +1.7
     - 0
     - 0
     - 9,969
   * - 32
     - 2026-12-26
     - tub
     - hold repaired again to 12 ps at the last fix stage (114 cells); whole sign-off FAIL on levels alone, run before
       the slice's own run on the same GDS; mutants 93.3% and 95.0%
     - +13.4
     - 0
     - +7.1
     - 0
     - 0
     - 3,712 and eight slices
   * - 32
     - 2026-12-27
     - tub
     - the same layout; whole sign-off after the slice's (PASS), mutants 93.3% and 95.0%; 99.34 mW
     - +13.4
     - 0
     - +7.1
     - 0
     - 0
     - 3,712 and eight slices
