=====================================================
Run 19: IR drop at the specification's conditions
=====================================================

The specification asks for 3% of static drop per rail at 1.25 times peak power, with each SRAM at 4 mW when accessed
every cycle. Sign-off had judged function at 1.0 times and at TT, and the SRAMs drew only their Liberty model's
clock-pin energy. This run measures function at the specification's conditions, finds the slice over its share, and
changes the slice's grid.

Changes
=======

- The locked limits now hold the outlines of the RTL freeze as goals on ``die_area_um2`` (slice 15,800 um2, top
  164,800 um2). Run 18's layouts read 15,789 and 164,780 um2.
- Sign-off's power is taken at SS, and each SRAM gets 1.6 mW on top of the 2.42 mW that its Liberty model gives
  for a clock every cycle (Specification, IR drop). ``signoff run signoff/tub_slice.toml --only power,ir`` on the
  layouts of run 18 then read 10.95 mW (8.05 mW of it in the two SRAMs) and 0.225% of drop at 1.0 times.
- ``make function-ir`` runs the workload's gate-level activity through the whole block at SS, draws the busiest
  slice alone from its supply pins with each SRAM at 4 mW, then the top from its bumps with every slice at that
  power, and reports each level against its share and the sum against 3% at 1.25 times. It joins ``make checks``,
  and ``make signoff`` now runs ``make checks`` beside the two sign-off runs and fails if any of them fails.

Result on the layouts of run 18
===============================

.. code-block:: text

   tub_slice: VDD 2.23 mV at u_data_store.u_sram_low.u_macro/VDD, VSS 2.26 mV at u_data_store.u_sram_low.u_macro/VSS,
     at 12.19 mW with the SRAMs at 4.0 mW each, fed at its supply pins
   tub: VDD 7.09 mV at FILLER_662_10608/VDD, VSS 9.36 mV at output9535/VSS, at 8.22 mW of its own cells and
     12.19 mW in each slice, fed at 360 VDD and 330 VSS bump points
   function-ir FAIL: worst static drop in function at 1.25 times the workload's power: tub_slice 0.449% (VSS, limit
     0.4%), tub 1.857% (VSS, limit 2.0%); sum 2.306% (limit 3.0%)

The slice's worst point is an SRAM's supply pin. Each SRAM takes its current through 62 M4 bars of each rail, which
met the core's M5 straps only every 5.4 um. The worst standard cell dropped 1.48 mV at 1.0 times (0.29% at 1.25
times).

Fix
===

A macro grid over the SRAMs adds M5 straps at 1.8 um, a third of the core's pitch, joined to the M4 bars below and
the M6 straps above, with no halo so that the core's straps and rails still reach the rows beside the SRAMs. On the
power-grid stage alone, with each SRAM drawing 5 mW (1.25 times 4 mW) and no other current, the drop at the worst
SRAM pin fell from 2.73 mV (0.43%) to 1.49 mV (0.24%).

The slice was laid out again with it: 40,942 placed cells (42,237 in run 18), setup +7.2 ps and hold +8.9 ps in the
flow after the leakage stage. The top was then laid out on the new slice's views: 40,395 cells, setup +30.0 ps and
hold +11.7 ps in the flow after its leakage stage (+32.1 and +10.6 after the ECO). Neither level's sign-off and no
own check has been run on these layouts, so ``function-ir`` stands in ``signoff/pending`` with the figure of run 18.

Idle power
==========

A breakdown by instance over the idle run's activity at SS (a scratch session on the layouts of run 18, not kept)
gives the top 1.92 mW: 1.25 mW is the dynamic power of the ungated core clock tree and its 380 ungated flops (the
flops 0.33 mW, the leaf buffers that feed only them 0.335 mW, the trunks to the clock gates and the slices' clock
pins 0.63 mW). Every gated branch of the top is nearly still at idle. In each slice the clock buffers draw about
0.23 mW and the SRAMs' clock already runs behind a gate, so the SRAM branch is not a cause. The ungated flops of the
top are the distributor's credit and pending inputs (80), the link merge's request, grant and grant delay registers
(112), the coordinator's outcome registers (32), link credits, opcodes and valid bits, and synchronizer stages.
The registers that launch paths across the die stay on the core clock (run 16).

The first attempt (``runs/19-top-gates.patch``, RTL not merged) puts 172 of the top's ungated flops behind six
gates: the distributor's credit and pending inputs (80) and its stream, tag and notice state (32), the coordinator's
notice inputs (12), the link merge's request inputs of slices 1 to 3 and 5 to 7 (24), its request outputs (8) and
its response outputs (16). Each enable is a superset of its registers' load condition and is open in reset. The
request inputs of slices 0 and 4 (125 ps of slack) and the link credit counters (+22.9 ps) stay ungated. The RTL
bench passed (design and bench checks, 17 of 17). The top's layout, with the slice of run 18, reached -138.1 ps after
the global-route repair (run 18: -200.2 ps), with none of the new enables among the worst paths, but detailed
routing stopped with 26 violations in the coordinator's per-tag logic in the centre channel (x 262 to 275 um, y 140
to 148 um), the same in each of its three rounds and at two thread counts. The clock tree had 541 buffers on ``clk``
against 477. No idle power was measured. Leaving out the coordinator's gate, the only new one in that cluster, is the
next try.

Placed cells by class
=====================

``make cell-census`` on the layouts of run 18 (both levels pass its check against every stage report):

.. list-table::
   :header-rows: 1

   * - Class
     - tub_slice
     - tub
   * - Logic from synthesis
     - 21,517
     - 11,676
   * - Scan flops, and flops outside the chains
     - 7,522 and 0
     - 4,500 and 6
   * - Clock gates
     - 972
     - 195
   * - Clock tree buffers
     - 1,191
     - 662
   * - Port buffers
     - 2,636
     - 1,438
   * - Tie cells
     - 20
     - 1,333
   * - Scan enable and scan-out buffers
     - 288
     - 133
   * - Design repair buffers (slew, long wires)
     - 28
     - 8,113
   * - Setup repair cells
     - 2,703
     - 2,933
   * - Hold cells
     - 5,360
     - 8,935
   * - Total
     - 42,237
     - 39,924

The top grows from 16,430 synthesized cells to 39,924 mostly by hold cells and repair buffers. Of the 8,935 hold
cells, 3,326 sit on the fabric inputs (about six a bit), 1,967 between slice outputs and top registers and 1,766 on
the scan hops between the top's own flops; 4,275 were added at routing, where hold was repaired on global-route
estimates (fast-corner worst -69 ps) that the extracted layout did not bear out. A re-timing of the final layout
gives the fabric-input paths 34 to 62 ps of hold slack, so most of those cells are not needed; repairing hold only
on extracted wires in the ECO stage, and stitching the top's chains by clock leaf, are the fixes to try. Of the 8,113
design repair buffers, 7,087 came from the routing stage's repair of nets that run 50 to 110 um between the
distributor, the slices and the link merge (the stream to slices 0 and 4 alone about 2,400); the router buffers them
by a rule of its own, which no constraint asks for. The 1,302 tie cells on the unused egress inputs of slices 0 and
4 (one a pin) could share a tie per group of pins. These are estimates from a re-timing, not from a run.

What was not run
================

Neither level has had a whole sign-off run since run 18, and the top has not been laid out on the new slice.

The check's bad input, the top fed at one bump a rail (``make function-ir-bad``, run by hand with the flat session
of the run above), fails as it must::

   function-ir FAIL: worst static drop in function at 1.25 times the workload's power: tub 198.634% (VDD, limit
     2.0%); SS, routed parasitics, u_slice7's activity in the slice; over the share: tub
