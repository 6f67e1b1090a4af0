=====================================================================
Run 32: the top's hold repaired once more at its last fix stage
=====================================================================

Run 31's top failed sign-off on two hold ends at FF (runs/31-read-turn): -0.63 ps in function at a scan hop in the
link merge and -1.93 ps in shift from the APB control register ``ctrl_fabric_enable`` into the first stage of the
core's enable synchronizer. The flow had read +5.21 and +7.87 ps there. Sign-off times the APB registers' branch of
``tclk_g0`` in shift as a clock of its own (``tclk_g0_apb``), which the flow's single constraint file does not, and
reads a scan hop's hold a few picoseconds lower than the flow's own extraction; the flow's top margin of 3 ps covered
neither.

This run was made on a new machine with an empty build folder: ``make layout`` laid out both levels from synthesis.
The slice came out as in run 31 (42,207 cells, flow setup +6.6 ps and hold +6.1 ps), so its sign-off of run 31
stands for it and is repeated below.

Two tries
=========

First try: the top's hold margin raised from 3 to 12 ps at the tree and ECO stages. The top had 178 more cells than
run 31 after the tree stage and 777 more after the ECO. The ECO's five
rounds did not converge (setup at SS -36, -14, -58, -108 and +7 ps after each round, 8 slew violators left), and the
fix stage stopped on a driving pin over its slew limit, which insert_buffer cannot take as a load. With that mended
(the buffer goes halfway to the pin's farthest load), the fix stage's incremental route detoured a net of the link
merge's response path (80 fF on one inverter): setup -256 ps at SS and 25 slew violators. The try was abandoned.

Second try, kept (``0e9f5a5``): the tree and ECO stages keep the margin of 3 ps, so the top is laid out as in run 31
up to leakage recovery, and the last fix stage repairs hold once more on the extracted wires, up to 12 ps. It found
129 ends under 12 ps and added 114 hold cells, which the incremental route wired clean.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure (flow, final stage of the top)
     - run 32
     - run 31
   * - Placed standard cells (``make cell-census``)
     - 27,174
     - 27,060
   * - Hold cells, of them on paths from the input ports
     - 3,011, 1,764
     - 2,897, 1,764
   * - Standard-cell area (um2, census)
     - 3,711.5
     - 3,705.2
   * - Flow's last setup at SS and hold at FF (ps)
     - +9.7, +12.1
     - +11.3, +3.7

Sign-off and own checks
=======================

The top's whole run came first, by ``make signoff-tub SIGNOFF_JOBS=10`` on the tree of ``0e9f5a5`` (``--record``),
with ``make -k checks`` beside it, and the slice's second. That order is the wrong one: sign-off's levels check
wants the slice's own run on the same GDS to have passed, and it had not yet been made on this build.

The top's run passed 28 checks and failed levels alone (``SIGNOFF FAIL tub (not signed off): 28 passed; failed:
levels``), in 127 minutes. Its slack check passed all 63 items: setup +13.4 ps at SS and hold +7.1 ps at FF, where
run 31 had failed two hold ends. The bench passed 17 of 17 runs, gatesim 24 of 24; the mutant draws caught 28 of 30
(93.3%) and 19 of 20 in control logic (95.0%), with the three survivors of listed kinds (the test clock's group 2
phase constant, the APB reset synchronizer's test bypass, slice 3's control gate hold count); coverage 99.47% of lines
and 98.30% of branches; DRC, LVS, grid, routing, power, clocks and the constraint checks passed. Sign-off counts each
slice with the power of the slice's own run; without it, it took the slices' power only from their Liberty views and
noted that power and IR drop were then estimates, so this run's power (7.45 mW) and IR drop (1.043%) leave the
slices' own power out. Run 29 read 99.44 mW and 1.342% with it.

The project's checks beside it all passed: flat timing in function +25.1 ps setup and +6.3 ps hold with 59.8 ps of
core skew, in shift +975.0 ps and +6.2 ps (25.6 ps hold at SS), in capture +21.4 ps and +6.3 ps; idle power 11.7% at
SS and 7.6% at TT; function IR 0.242% in the slice, 1.712% in the top, 1.954% together; shift IR 0.060%, 0.941% and
1.001%; scan shift through all 68 chains before and after a capture, scan map and reset X passing; SLVT share 1.1% and
0.4%; the four equivalence proofs of the routed netlists EQUIVALENT; the cell census passing.

The slice's whole run then passed, by ``make signoff-tub_slice SIGNOFF_JOBS=10`` (``--record``) on the same tree,
in about 124 minutes: ``SIGNOFF PASS tub_slice: 28 passed``, with every figure as in run 31 (setup +13.2 ps, hold
+1.7 ps at FF, 11.487 mW, 28 of 30 mutants and 17 of 20 in control logic with the same five survivors, coverage 99.33%
of lines and 99.37% of branches). The top's whole run was started again after it, alone, with ``SIGNOFF_JOBS=14``.

The top's second whole run, alone and after the slice's (``make signoff-tub SIGNOFF_JOBS=14``, ``--record``), passed
in 109 minutes: ``SIGNOFF PASS tub: 29 passed``. Levels now found the slice's passing run on the same GDS, and every
figure of the first run stood (setup +13.4 ps at SS, hold +7.1 ps at FF, the same 28 of 30 and 19 of 20 mutants with
the same three survivors, coverage 99.47% and 98.30%). With each slice counted at its own run's power, the block draws
99.34 mW in the workload at SS (99.44 mW in run 29) and sign-off's IR drop at the top reads 1.360% (1.342% in run 29).
This is the top's sign-off of record, with the newest bench.

What failed or went unchecked
=============================

- The top's first whole run of run 32 failed levels (above); its second passed.
- No CI run was made on this tree; CI ran to its end on ``e0a6a86`` (runs/31-read-turn), and the later commits change
  the top's last fix stage, which CI does not run, the documents and the run records.
