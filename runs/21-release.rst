=====================
Run 21: release 1.0
=====================

A clean clone of commit ``72e9a2e`` with an empty build folder (a new folder under ``/var/cache`` as ``build/``),
then ``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release``: synthesis and layout of both levels from the RTL, the
release sign-off run of the slice and then of the top, and ``make checks`` beside them on the same layouts. The
release run judges every figure in ``runs/signoff.csv`` (run 20) and fails on any open item.

The rebuilt layouts are the layouts of run 20: the final netlists, DEFs and the top's SPEF have the same checksums.
The layout stages took about ten minutes.

.. code-block:: text

   SIGNOFF PASS tub_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tub: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   make signoff: exit 0 after 5691 s

The own checks in the same run:

.. code-block:: text

   scan-shift PASS tub_slice: 8 chains, 7522 scan flops, 15084 bits compared over two shifts of 1882 with a capture between, 0 chains wrong, 0 tclk_phase errors; after the capture 0 of 0 wrong bits and 0 of 0 tclk_phase errors (build
   scan-shift PASS tub: 68 chains, 64676 scan flops, 176784 bits compared over two shifts of 2250 with a capture between, 0 chains wrong, 0 tclk_phase errors; after the capture 0 of 0 wrong bits and 0 of 0 tclk_phase errors (build 35
   scan-map PASS: tub_slice, 7522 scan cells on 8 chains of 940 to 941 cells, 0 registers outside the chains, written to build/tub_slice/scan_map.csv
   scan-map PASS: tub, 64676 scan cells on 68 chains of 940 to 1125 cells; 4500 top cells and 8 x 7522 in the slices, 20018 routed slice pins held against the top's wires, 6 registers outside the chains, written to build/tub/scan_map
   reset-x PASS tub: 0 of 9 control outputs unknown in 400 clk cycles after both resets at their minimum lengths
   slvt-share PASS tub_slice: 500 SLVT of 40942 standard cells (1.2%, limit 35%; RVT 38256, LVT 2186, SLVT 500; blocks fakeram7_64x256) in build/tub_slice/final.v
   slvt-share PASS tub: 228 SLVT of 40408 standard cells (0.6%, limit 35%; RVT 37477, LVT 2703, SLVT 228; blocks tub_slice) in build/tub/final.v
   flat-timing PASS: func, setup 10.4 ps at SS, hold 8.9 ps at FF, core clock skew 83.0 ps at SS over 64625 registers (4433 top, 60192 in slices; target 100 ps), routed parasitics
   idle-power PASS: idle standard-cell power is 13.9% of full load at SS (limit 15%, leakage included), 10.1% at TT
   function-ir PASS: worst static drop in function at 1.25 times the workload's power: tub_slice 0.330% (VSS, limit 0.4%), tub 1.922% (VSS, limit 2.0%); sum 2.251% (limit 3.0%); SS, routed parasitics, u_slice7's activity in the slice
   shift-ir PASS: worst static drop in shift at 1.25 times the random-data power: tub_slice 0.108% (VSS, limit 0.4%), tub 1.115% (VDD, limit 2.0%); sum 1.223% (limit 3.0%); SS, routed parasitics, scan flops toggling on half their shi
   equiv-final: four proofs of the routed netlists against the RTL, each with the verdict EQUIVALENT

Against the README's figures (run 20): the record check of both levels passed, so every recorded figure (slack, power, area,
wire length, bench figures) lies within 2% of run 20's; the own checks' figures above equal those of run 20.

The sign-off command's lock check has nothing to judge in a clone outside the project's own folder, so it stands
as not applicable in this run; it passes in the project's folder (run 20).
