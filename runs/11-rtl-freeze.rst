=================
Run 11: RTL freeze
=================

The RTL is frozen at commit ``b390693`` (2026-12-23), the commit that added the control and payload clock gates. No
file under ``rtl/`` has changed since, and every later run in this folder (08 on, the whole sign-off runs of both
levels and the own checks of run 10) is on that RTL. Later changes go through the testbench, the constraints, the
flow and the sign-off configuration only; an RTL change from here on needs its reason from a report or a failing
test, and a new whole run of each level it touches.

At the freeze the slice has 30,226 cells after synthesis (7,519 flops) and 41,022 placed cells, on a die of
124.58 x 126.63 um at 54% utilization after the scan swap. The top's die is 573.70 x 286.74 um, 164,502 um2, the
figure that can join the limits as the goal on ``die_area_um2`` (Specification, Outline at the RTL freeze).

Known with the frozen RTL: idle power is 17.8% of full load at TT against 15% (run 10), and the gates that would
close it are named there.

This freeze was superseded by the one of run 16 (commit ``fdb12be``), whose clock gates closed the idle power.
