====================================
Run 23: area recovery at both levels
====================================

Release 1.0 held 8 x 40,942 + 40,408 placed standard cells against 8 x 30,398 + 16,430 from synthesis. At the top,
hold cells (9,713) and design repair buffers (8,048) were 44% of the cells, and the slice carried 4,180 hold cells.
We aimed at 28,000 cells for the top and 38,000 for the slice, counted by ``make cell-census``, with the RTL, the
testbench, the outlines and every other target unchanged. The flow and the constraints changed, nothing else.

Causes
======

We read the repair logs of run 20 stage by stage before changing anything.

- The router's design repair on the top's global routes reported ``Found 6057 net(s) into or over blocks that need
  sharper edges`` and inserted 6,702 buffers. That is its crosstalk cure, which neither a limit nor sign-off's timing
  asks for (sign-off times without crosstalk). It is now off, in the router's hook in ``tools/``.
- Hold repair padded every end to some 8 ps beyond its margin, and did so after the tree, twice on global routes and
  again in the ECO. One call after a resize of 76 cells found 32 ends under the margin and inserted 714 buffers. The
  router has options to aim at the margin itself and to mend only ends that miss it, set in the same hook.
- Setup repair on global routes mends hold misses too, up to a share of the cells. With hold read there up to 90 ps
  away from the extracted wires' (top: -89.3 ps at global route), it inserted 1,149 (slice) and 2,487 (top) hold
  buffers on estimates. It now adds none (``-max_buffer_percent 0``).
- Scan chains were stitched by location before the tree, so neighbours often hung on different clock leaves: 549 to
  714 leaf changes along each slice chain, and 1,553 hold cells on scan hops in the slice.
- ``repair_tie_fanout`` gave each unused egress input of slices 0 and 4 its own tie cell (1,302).
- 431 of the slice's output buffers stood up to 53 um from their pins: the pins along the bottom 47 um of the east
  edge face the SRAM, and with 3 um between them no row was left there. The top then buffered egress bits 134 and
  184 between the slices.

Changes
=======

- Hold is repaired after the tree and on extracted wires in an ECO stage, which the slice now has too (``9_eco``
  before ``10_leakage``), only where an end misses the margin of 3 ps and up to it (``hold_repair_stages``,
  ``hold_margin``).
- After the tree, each chain is stitched again by clock leaf, its first and last flop kept. Leaves are walked as
  the stitch walked its flops, each leaf's flops nearest first.
- Tied pins of a block share a tie cell in runs of 16 neighbouring pins on one edge, and the tie nets are kept from
  repair, which in a first try had split them again (1,214 cells back).
- Output port buffers start at their pins, and the slice's SRAMs stand 6 um off the east and west edges, so that the
  rows beside them take the buffers of the pins that face them.
- The top's ECO aims at 55 ps of setup and leakage recovery keeps 50 ps (both were 35 and 30). Attempt c met the flow's
  own margin (+22.8 ps after the last fixes) and failed sign-off's slack check by 14.6 ps on four link merge
  response registers, whose long paths from the response queues are now chains of small inverters.

Attempts
========

.. list-table::
   :header-rows: 1
   :widths: 10 50 14 14 12

   * - Attempt
     - Change
     - tub_slice
     - tub
     - Sign-off slack
   * - release 1.0
     - run 20
     - 40,942
     - 40,408
     - PASS
   * - a
     - crosstalk cures off, hold only at misses, chains by leaf, tie runs, output buffers at pins
     - 38,227
     - 27,997
     - not run; tie runs split again
   * - b
     - tie nets kept from repair; SRAMs 6 um off the edges
     - 38,227
     - 28,239
     - PASS (slice +11.0/+1.6, top +20.1/+3.4 ps)
   * - c
     - no hold cells from setup repair on global routes
     - 38,141
     - 25,412
     - top setup -14.6 ps
   * - d
     - top ECO at 55 ps, leakage at 50 ps
     - 38,141
     - 25,524
     - PASS (slice +11.0/+2.5, top +12.9/+1.6 ps)

Attempt d is the result. Its cells by class against release 1.0 are in Specification, Placed cells by kind.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - tub_slice, 1.0
     - tub_slice, run 23
     - tub, 1.0
     - tub, run 23
   * - Placed standard cells
     - 40,942
     - 38,141
     - 40,408
     - 25,524
   * - Hold cells
     - 4,180
     - 1,242
     - 9,713
     - 2,420
   * - Design repair buffers
     - 45
     - 8
     - 8,048
     - 279
   * - Tie cells
     - 20
     - 20
     - 1,333
     - 119
   * - Setup repair cells
     - 2,680
     - 2,716
     - 2,779
     - 4,292
   * - Standard-cell area (um2)
     - 6,089.1
     - 5,909.7
     - 4,629.1
     - 3,496.9

Sign-off
========

``make signoff SIGNOFF_JOBS=8`` with ``--record`` on attempt d (commit ``4e2ff2f``) rebuilt nothing, ran the whole
sign-off of both levels and ``make checks`` beside them, and passed in 83 minutes:

.. code-block:: text

   SIGNOFF PASS tub_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tub: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   flat-timing PASS: func, setup 10.6 ps at SS, hold 3.0 ps at FF, core clock skew 77.9 ps at SS over 64625 registers
   flat-timing PASS: shift, setup 964.5 ps at SS, hold 20.0 ps at SS, hold 3.0 ps at FF
   flat-timing PASS: capture, setup 10.6 ps at SS, hold 20.0 ps at SS, hold 3.0 ps at FF
   idle-power PASS: idle standard-cell power is 13.4% of full load at SS (limit 15%, leakage included), 10.1% at TT
   function-ir PASS: tub_slice 0.342% (VDD, limit 0.4%), tub 1.749% (VSS, limit 2.0%); sum 2.091% (limit 3.0%)
   shift-ir PASS: tub_slice 0.051% (VSS, limit 0.4%), tub 0.925% (VDD, limit 2.0%); sum 0.976% (limit 3.0%)

The scan shift, scan map, reset X and SLVT share checks passed, and the four equivalence proofs of the routed
netlists ended EQUIVALENT.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - Figure
     - tub_slice, 1.0
     - tub_slice, run 23
     - tub, 1.0
     - tub, run 23
   * - Setup slack at SS (ps)
     - +13.7
     - +11.0
     - +15.2
     - +12.9
   * - Hold slack (ps)
     - +8.1
     - +2.5
     - +14.0
     - +1.6
   * - Full-load power in sign-off (mW)
     - 10.82
     - 10.87
     - 94.45
     - 94.33

Both levels together, from ``idle-power`` at SS:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure at SS
     - Release 1.0 (run 20)
     - Run 23
   * - Idle over full load
     - 13.9%
     - 13.4%
   * - Leakage at idle, with the SRAMs' (mW)
     - 3.758
     - 3.567
   * - Clock network at idle (mW)
     - 2.841
     - 2.997
   * - Standard cells at idle (mW)
     - 5.360
     - 5.184
   * - Standard cells at full load (mW)
     - 38.676
     - 38.589

Hold margins are now thin by design: the flow repairs to 3 ps, and sign-off read 0.5 ps less in the slice and
1.5 ps less in the top. The slice's clock network grew by 57 leaf buffers with the SRAMs moved in, which cost more at
idle than the hold cells saved, and the slice's power in sign-off rose by 0.05 mW.

Not checked, or open
====================

- The slice misses its aim of 38,000 cells by 141. Its remaining hold cells sit on the SRAMs' write data, whose
  address and chip enable leave no setup slack to move the macro's clock, and the rest is port buffers and setup
  repair (Specification, Placed cells by kind).
- The layout stages rerun when the DEF that they read changes. A change held only in the database, such as the tie
  nets' dont_touch, did not trigger the next stage in an incremental build and needed its stamps removed by hand. A
  clean build runs every stage.
- ``make handoff`` passed on these layouts afterwards (45 views, every one read back, in 11 minutes), and
  Integration's clock insertion and IR tables give its figures.
