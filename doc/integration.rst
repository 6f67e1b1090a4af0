===========
Integration
===========

Sonorant-TUB is delivered as one hard macro, ``tub``, that holds eight placed copies of the hardened slice
``tub_slice``. It abuts the fabric on its west edge and reaches the link controller across the die on its east edge.
The ports and their behaviour are given in Interface, and the clocks, modes and budgets in Specification.

Hand-off views
==============

``make handoff`` writes every view of both levels into ``build/handoff``, taken from the final databases as they stand:
it never starts the layout flow, and it fails when a view's source is missing or older than the layout it describes
(the scan maps, the sign-off runs, the IR checks). Run ``make signoff`` first, which builds both layouts from a clean
checkout, signs them off and runs the project's own checks; ``make handoff`` then took 15 minutes on the layouts of run 29. Nothing
under ``build/`` is committed. ``build/handoff/manifest.csv`` lists each file with its level, its contents, the
script and sources that made it, the layout stage, the commit and whether the checkout was clean, its size and its
SHA-256.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Files (for each level, ``tub`` and ``tub_slice``)
     - Contents
   * - ``LEVEL.gds``
     - Final layout, with the standard cells merged in, and at the top the slices' own layouts. The kit's
       ``fakeram7_64x256`` has no layout, so the SRAMs stay as their abstracts' outlines.
   * - ``LEVEL.lef``
     - Abstract: outline (``tub`` 574.128 x 287.010 um, ``tub_slice`` 124.686 x 126.630 um), signal pins with their
       layers, routing blockage over the whole outline on every layer that the level uses (M1 to M9 at the top, M1 to
       M6 in the slice), and VDD and VSS pins on the level's top layer (M9 at the top, M6 in the slice)
   * - ``LEVEL_MODE_CORNER.lib``
     - Timing model in each mode (``func``, ``shift``, ``capture``) at SS, TT and FF, written one corner a session
       from the final database and the mode's constraints, without driving cells on the ports
   * - ``LEVEL.v``, ``LEVEL_pg.v``
     - Final netlist with scan chains and clock trees, fill and taps left out; the second copy has VDD and VSS pins
       and connections, for LVS
   * - ``LEVEL_nominal.spef``, ``LEVEL_signoff.spef``
     - Parasitics of the final layout as the flow extracted them, and as the sign-off run extracted them with its
       via resistances. The kit has one extraction rule set, so each serves every corner, and the sign-off run's SS,
       TT and FF parasitics are checked to be one file.
   * - ``LEVEL_MODE.sdc``
     - Constraints of each mode in plain SDC, with every value resolved from the final layout, ps and fF
   * - ``LEVEL.odb``, ``LEVEL.def``
     - Final database of the router, and the DEF of the placed and routed design
   * - ``LEVEL_scan_map.csv``
     - Scan map (see below); the top's covers the whole block
   * - ``LEVEL_reports.txt``
     - Timing of every mode at SS and FF with the worst paths, and static IR drop in function and shift at 1.25
       times peak power, summarized from the sign-off run and the own checks
   * - ``tub_clocks.txt``
     - Clock insertion delays of the whole block in function and shift at SS and FF (see Clocks)
   * - ``readback.txt``
     - Results of reading each view back

Each view is read back once by the tool that would use it. Each LEF and Liberty file is read alone into plain OpenROAD
with the kit's technology LEF and must give no warning and hold its level's cell. Each SDC is read with the delivered
netlist, the slice's abstract and its timing model of the same mode, and must name only objects that exist. Every
port of each netlist must be a pin of the level's LEF and of each of its timing models, and the reverse, with the
supply pins of the ``_pg`` netlist. ``make handoff-bad`` shows that this pin check refuses the top's LEF with one pin
removed.

The delivered SDC stands alone. The project's own constraint files source a helper of the sign-off command and
compute port references from the routed clock tree (the mean clock arrival at the registers that a port meets);
``make handoff`` reads them into the final layout and writes them out again in plain SDC, each port's reference
resolved to ``-reference_pin`` on the clock pin of the register nearest that mean arrival. The written files lose the
comments: the reason for each exception stands only in the project's files under ``constraints/``. A tool that
ignores ``-reference_pin`` times the ports against the ideal clock edge instead, which moves every port budget by the
clock's insertion delay.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 44

   * - Interface
     - Edge
     - Pins
     - Placement
   * - Fabric requests and completions
     - west
     - 573
     - Next to the center channel, on M4 and M6, facing the request distributor
   * - Link, all five channels
     - east
     - 771
     - Next to the center channel, on M4 and M6, facing the link merge
   * - APB
     - south
     - 81
     - On M5 and M7
   * - Test (``tclk``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, ``tclk_phase``)
     - south
     - 141
     - On M5 and M7, ``scan_in`` and ``scan_out`` bits near the slices of their chains
   * - Clocks and resets
     - south
     - 4
     - On M5 and M7, ``clk`` near the middle of the edge

The timing of the ports assumes the chip side described in Specification, Budgets: 470 ps outside the block for the
fabric, 530 ps for the link controller and 4 ns for APB, in each direction. Each input is driven by a
``BUFx4_ASAP7_75t_R`` and each output sees 5 fF (10 fF on the link ports). The top uses M1 to M7 for signals, and
M8 and M9 for its power mesh. The abstract blocks every layer from M1 to M9 over the whole outline, so no chip wire may
cross the block; the pins lie on the outline's edge, at the layers in the table.

Supply bumps and IR drop
========================

The block has one supply, VDD, 0.7 V at TT and 0.63 V at SS, and ground VSS. The top's mesh ends in M9 straps that
run north to south, which the abstract gives as the VDD and VSS pins. M8 and M9 each carry a VDD and VSS strap pair
every 12.5 um, with straps 2 um wide.

The chip feeds the block from one bump array with a 50 um pitch in both directions over the whole block, shared by
VDD and VSS in a checkerboard. It has 12 columns and 6 rows, 36 bumps on each rail, and its south-west bump is a VDD
bump at x 8.14 um, y 20.64 um from the die's origin. We chose the checkerboard because every bump then has bumps of
the other rail on all four sides, which keeps the supply loops short, and each rail's bumps are spread evenly over the
die, about 71 um apart on the diagonal. Rows of one rail would leave 100 um between a rail's rows. Every fourth strap
pair lies under a row or column of bumps, so each pad (about 16 um) covers a crossing of its own rail's M8 and M9
straps and lands on that rail's M9 strap. Sign-off and the own IR checks feed the mesh at exactly those points
(``signoff/tub_bumps.toml``, made by ``flow/bumps.py`` from the final DEF, five points on the strap under each pad).
Fewer or coarser bumps raise the top's drop at once: fed at one bump a rail, the top's drop in function reads over
190%.

Static IR drop on the final layouts of run 32, at SS, at 1.25 times peak power, each level against its share of the
specification's 3% (``make function-ir`` with each SRAM at 4 mW, ``make shift-ir`` with random data in every chain):

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Mode
     - ``tub_slice`` (share 0.4%)
     - ``tub`` (share 2.0%)
     - Sum (limit 3%)
   * - Function
     - 0.242% (VDD)
     - 1.712% (VSS)
     - 1.954%
   * - Shift
     - 0.060% (VDD)
     - 0.941% (VDD)
     - 1.001%

Sign-off's own IR check reads 1.360% at the top at its workload power (run 32). The slice is drawn alone from its
supply pins, at the power of the busiest slice in the workload (12.38 mW with its SRAMs at 4 mW each); the top is drawn from its bumps with every slice at that power.

Each figure is a static drop with ideal supplies at the bumps. The chip's drop from its supply to the bumps is not
included; the two levels' shares leave 0.6% of the 3% unused.

Clocks
======

``clk`` and ``pclk`` are asynchronous to each other and to ``tclk``. ``tclk`` runs only in test mode. The block
builds its own clock tree from each clock pin. The port budgets count from each clock's mean arrival at the block's
registers (Specification, Budgets), so the chip balances its own registers on a port path against that arrival; the
timing models carry the insertion delays in their arcs. For planning the chip's clocks and the tester, ``make handoff`` writes the insertion
delays of the whole block, flat, with both levels' netlists and routed parasitics, to ``tub_clocks.txt``. From the
final layouts of run 29 (early and late arrivals under the constraints' derates, in ps from the clock's edge at its
pin):

.. list-table::
   :header-rows: 1
   :widths: 16 10 38 18 18

   * - Clock
     - Mode
     - Clock pins
     - SS
     - FF
   * - ``clk``
     - func
     - 77,040 registers of both levels and the 16 SRAMs
     - 492.5 to 627.2
     - 284.7 to 373.7
   * - ``pclk``
     - func
     - 73 APB registers of the top
     - 166.5 to 197.8
     - 95.7 to 114.6
   * - ``tclk_g0``
     - shift
     - top and slices 0 and 6 (22,734 registers, 4 SRAMs)
     - 538.2 to 701.3
     - 312.6 to 417.3
   * - ``tclk_g0``, APB branch
     - shift
     - the 73 APB registers
     - 562.1 to 650.8
     - 338.6 to 391.3
   * - ``tclk_g1``
     - shift
     - slices 1 and 7 (18,102 registers, 4 SRAMs)
     - 542.1 to 679.2
     - 315.7 to 398.6
   * - ``tclk_g2``
     - shift
     - slices 2 and 4
     - 546.9 to 685.3
     - 319.8 to 401.5
   * - ``tclk_g3``
     - shift
     - slices 3 and 5
     - 542.0 to 683.6
     - 319.3 to 400.9
   * - ``tclk``
     - both
     - the two flops of the test clock counter
     - 637.3 to 717.2
     - 376.9 to 422.7

The core clock reaches every register of the block within the specification's 100 ps of skew at both corners
(``make flat-timing``). ``tclk`` alone clocks the two flops of the test clock counter; the registers of the four test
groups take their group clocks from the counter's gates, and each group's edge is counted here from the ``tclk`` edge
that it follows.

Resets
======

A reset of the core domain alone (``rst_n``) loses every buffered update without a completion. The chip must
therefore follow these rules:

* The fabric resets its request and completion channel state together with ``rst_n``. It treats every open
  transaction as lost and may reuse every tag after the reset.
* The link controller resets its channel state for the block together with ``rst_n``. No credit and no message
  survives on either side. The block starts with no D2H credits, and the link controller with four snoop credits.
* The link controller sends no snoop, response or credit pulse before the cycle after the 4th rising edge of ``clk``
  after ``rst_n`` rises. From then on it returns its initial D2H credits as credit pulses, at most 32 per channel.
* The fabric may offer a line at any time after the release, and the block takes it when ``fab_req_ready`` rises.
* ``rst_n`` and ``presetn`` must each be low for at least the minimum length of Specification, Resets. They may be
  asserted at any time, asynchronously, alone or together.

A reset of the APB domain alone (``presetn``) returns the registers to their reset values, which enables the fabric
again, and leaves core traffic running. Software that has disabled the fabric must write CTRL again after such a reset.

The event counters keep counting through ``presetn`` and are cleared only by ``rst_n``.

Mode changes
============

``test_mode`` and ``scan_en`` may change only while ``clk``, ``pclk`` and ``tclk`` are all stopped low. The procedure
from function to shift is:

#. Stop ``clk`` and ``pclk`` low. ``tclk`` is already stopped low.
#. Raise ``test_mode`` and ``scan_en``, lower ``rst_n`` and ``presetn``, and let them settle.
#. Start ``tclk``. The first rising edge pulses group 0 (see below).

The resets stay low through the shift. In test mode they bypass their synchronizers and hold every fabric and link
valid output low, so the chains' contents never reach the neighbours, and the scan flops ignore them while ``scan_en``
is high. They rise again before the capture pulses.

From shift to capture, stop ``tclk`` low, lower ``scan_en``, then give the capture pulses on ``clk`` (and ``pclk`` if
the APB flops are to capture), and stop them low again before ``scan_en`` rises for the next shift. Back to function
mode, stop every clock low, lower ``test_mode`` and ``scan_en``, and apply both resets before traffic starts, since the
scan load leaves the block in an arbitrary state.

Test clock phase
----------------

The four group clocks follow one another at one ``tclk`` period. The group counter is cleared while ``test_mode`` is
low, so the first rising edge of ``tclk`` after ``test_mode`` rises pulses ``tclk_g0``, the next ``tclk_g1``, then
``tclk_g2``, ``tclk_g3`` and ``tclk_g0`` again. When ``tclk`` stops in test mode the counter keeps its value, so the
next shift resumes with the next group in turn. ``tclk_phase`` always shows the group that the next rising edge of
``tclk`` will pulse, and the tester reads it at the start of every shift to line its patterns up with the groups.

Scan chains
===========

The block has 68 scan chains, eight in each slice and four in the top. No chain crosses a slice, the top or a group.

.. list-table::
   :header-rows: 1
   :widths: 22 22 20 36

   * - Chains (``scan_in`` / ``scan_out`` bits)
     - Partition
     - Group clock
     - Rising edge after the group 0 edge
   * - 0 to 7
     - slice 0
     - ``tclk_g0``
     - 0 ns
   * - 8 to 15
     - slice 1
     - ``tclk_g1``
     - 2.5 ns
   * - 16 to 23
     - slice 2
     - ``tclk_g2``
     - 5 ns
   * - 24 to 31
     - slice 3
     - ``tclk_g3``
     - 7.5 ns
   * - 32 to 39
     - slice 4
     - ``tclk_g2``
     - 5 ns
   * - 40 to 47
     - slice 5
     - ``tclk_g3``
     - 7.5 ns
   * - 48 to 55
     - slice 6
     - ``tclk_g0``
     - 0 ns
   * - 56 to 63
     - slice 7
     - ``tclk_g1``
     - 2.5 ns
   * - 64 to 67
     - top
     - ``tclk_g0``
     - 0 ns

So group 0 holds the top and slices 0 and 6, group 1 slices 1 and 7, group 2 slices 2 and 4, and group 3 slices 3
and 5. Neighbouring slices shift at different times, which spreads the shift current over the die.

A chain of group ``g`` samples its ``scan_in`` bit at each rising edge of ``tclk_g{g}`` and changes its ``scan_out``
bit after it. A shift of ``n`` positions takes ``4n`` ``tclk`` cycles, ``n`` pulses of every group.

Tester timing
-------------

The shift constraints time the test ports against each group's rising edge as it arrives at the group's registers,
the mean arrival of ``tclk_g0`` standing for all four groups, since every group clock is ``tclk`` behind one gate with
a tree like group 0's. At the ``tclk`` pin these times are later by the insertion delay of ``tclk_g0`` (Clocks); the
chip's own delays between its test pins and the block come on top.

* ``tclk`` runs at a period of 2.5 ns with a 1.25 ns high phase. Each group clock is one high phase in four, so each
  group shifts every 10 ns with a 1.25 ns pulse, and group ``g`` rises ``2.5g`` ns after group 0.
* ``scan_in`` of a group-``g`` chain may change from group ``g``'s rising edge to 1.25 ns after it, and holds until
  the group's next rising edge.
* ``scan_out`` of a group-``g`` chain changes no earlier than group ``g``'s rising edge and is valid from 1.25 ns
  before the group's next rising edge: strobe it in the last 1.25 ns of the group's 10 ns period.
* ``tclk_phase`` changes no earlier than a rising edge of ``tclk`` and is valid from 1.25 ns before the next one. It
  holds while ``tclk`` is stopped.
* The APB ports are timed in shift against ``tclk_g0`` as it reaches the APB registers, 1.25 ns on each side.

The scan cells have only an inverting output, so data inverts from cell to cell along a chain. The scan map gives each
chain's length and the polarity of every cell, from which the tester computes the expected output. From the plan's
estimates a slice chain holds about 680 cells and a top chain about 1,300, so the top's chains set the shift length.
The scan map from the final netlist replaces these figures.

The reset synchronizers and the test clock generator of the top are outside the chains, and the slices have no flop
outside them. In test mode the reset synchronizers are bypassed, so ``rst_n`` and ``presetn`` act directly.

Scan map
========

The scan map gives every scan cell of the block one row: its chain, its position, its polarity, its clocks and its
placed location. ``make scan-map-top`` writes the block's map to ``build/tub/scan_map.csv``, with a row for each of the
4,701 top cells and the 9,051 cells of each of the eight slices (77,109 rows, run 31). ``make scan-map-slice`` writes the map
of the slice alone, in the slice's own coordinates, to ``build/tub_slice/scan_map.csv``. Both are read from the final
netlists and DEFs, and ``make scan-map`` builds and checks both in about 35 seconds.

Each file is CSV. It begins with comment lines (``#``) that name the generator, the netlists and DEFs read and the
columns, followed by one header row.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Column
     - Meaning
   * - ``chain``
     - Chain from ``scan_in[chain]`` to ``scan_out[chain]``, 0 to 67 (0 to 7 in the slice's map)
   * - ``position``
     - Cells between ``scan_in`` and this cell, 0 for the first cell after ``scan_in``
   * - ``instance``
     - Instance name as the final netlist gives it, without the escape backslash, and with ``u_slice0/`` to
       ``u_slice7/`` before the name of a slice cell
   * - ``cell``
     - Library cell
   * - ``clock``
     - Clock port in function mode (``clk`` or ``pclk``)
   * - ``shift_clock``
     - Test clock group in shift (``tclk_g0`` to ``tclk_g3``, or ``scan_clk`` in the slice's map)
   * - ``x_um``, ``y_um``
     - Centre of the cell's placed outline, in um in the DEF coordinates of the map's level
   * - ``scan_out_inversion``
     - 1 where ``scan_out`` shows the complement of the value that the cell captured
   * - ``scan_in_inversion``
     - 1 where the cell captures the complement of the bit applied at ``scan_in``

An example row of the block's map, a table flop of slice 5:

.. code-block:: text

   43,132,u_slice5/u_table.key_q[332]$_DFFE_PP_,SDFHx1_ASAP7_75t_R,clk,tclk_g3,213.039,190.665,1,0

This cell is at position 132 of chain 43, which is chain 3 of slice 5, and it shifts on ``tclk_g3``. It captures the
bit applied at ``scan_in[43]`` unchanged, and its captured value reaches ``scan_out[43]`` inverted.

In the final netlists of run 31, 40 slice chains hold 1,131 cells and 24 hold 1,132, and the four top chains hold 1,175,
1,175, 1,175 and 1,176 cells, so a full load takes 1,176 pulses of every group. After a load of ``N`` pulses, the cell at position ``p`` holds the
bit applied before pulse ``N - p``, inverted where ``scan_in_inversion`` is 1. After a capture, the value of the cell
at position ``p`` of a chain of ``n`` cells appears at ``scan_out`` after ``n - 1 - p`` pulses, inverted where
``scan_out_inversion`` is 1.

Polarity
--------

The value of a scan cell is the value that it captured at its data input (``SI`` in shift, ``D`` in capture). Its
``QN`` pin shows the complement. Synthesis keeps every register in its RTL polarity, so this is also the value of the
register in the RTL.

``scan_out_inversion`` counts the inversions from the cell to ``scan_out``: the ``QN`` output of the cell itself and of
every later cell, and every inverter on the scan path, including those in the top between a slice's ``scan_out`` and
the block's. ``scan_in_inversion`` counts the ``QN`` outputs of the earlier cells and the inverters from ``scan_in`` to
the cell's ``SI``. Each is 1 where the count is odd. The two columns differ by the parity of the whole chain, which is
the same for every cell of one chain (odd on 43 of the 68 chains in run 31).

Location
--------

A row gives the centre of the cell's placed outline, which is the DEF location (the lower-left corner of the placed
outline) plus half the cell's LEF size. The centre is used because it stays the same point of the cell when a slice is
mirrored, where the lower-left corner would not. A slice cell's centre in the slice's DEF is moved into the top by its
slice instance's placement in the top's DEF. The lower row of slices (0 to 3) is placed ``N`` and the upper row (4 to
7) ``FS``, mirrored about the x axis, so for a slice placed at (``X``, ``Y``) with height ``H`` = 126.630 um:

* ``N``: (``X + x``, ``Y + y``)
* ``FS``: (``X + x``, ``Y + H - y``)

For the example row, slice 5 is placed ``FS`` at (156.528, 149.490), and the cell's centre in the slice is at
(59.481, 83.565), which gives (216.009, 192.555).

Checks
------

The map is written only from chains that pass these checks, each made on both levels. ``make scan-map`` prints one
``scan-map PASS`` or ``scan-map FAIL`` line for each level and fails on any problem.

* Each chain is traced from its ``scan_in`` bit through buffers and inverters, from each cell's ``SI`` to its ``QN``,
  to the ``scan_out`` bit of the same index. A fork, a dead end, a loop or another ``scan_out`` bit fails. The chains
  are traced in the netlist and in the DEF's connectivity, which must agree cell for cell and inversion for inversion.
* In the top, chain ``8k + c`` for ``k`` from 0 to 7 must pass through chain ``c`` of ``u_slice{k}`` with no top cell,
  chains 64 to 67 must hold top cells only, and every slice chain must be on exactly one top chain.
* Every scan flop of either netlist is on exactly one chain. The only registers outside the chains may be the reset
  synchronizers and the test clock counter of the top, which are six registers. The slice has none.
* The length and the first and last cell of each chain equal those that the scan stitch stage recorded, and the map
  holds one row per scan flop.
* Every netlist instance is in the DEF with the same cell and is placed, and every cell of the map is inside the die.
* Each cell's clock pin is traced back through the clock tree buffers, clock gates and clock muxes. It must reach one
  functional clock and one shift clock, and every cell of a chain must shift on the group in the Scan chains table.
* Every routed pin of every slice instance (20,012 in all), moved into the top by the same transform as the cells,
  must touch the wires of its net in the top's DEF. A wrong orientation or an offset in the transform fails here.

``make scan-map-bad`` passes only when the check refuses each of three bad inputs kept in ``tests/cases/``: two
neighbouring flops of slice chain 5 swapped in the slice's DEF (the chain order differs from the netlist), slice 5
placed ``N`` instead of ``FS`` in the top's DEF (its 2,641 routed pins miss their wires), and two ``scan_in`` bits of
slice 2 crossed in the top's netlist (chains 19 and 20 end at each other's ``scan_out`` and run through the wrong slice
chains).

What was not checked
====================

These limits of the sign-off and of the project's own checks are stated in the sign-off run's notes (runs 20 and 23) and in
the checks' own reports:

* The DRC deck is run on a sample of each level's 10 um windows, about a fifth: 36 of the slice's 169 and 337 of the
  top's 1,682. Markers of the rules that the kit's stock blocks break too (11 rules in the slice, 17 at the top) are
  not judged. The kit has no antenna rules.
* The kit has no LVS deck. Sign-off traces the GDS's metal and vias to the cells' pins and extracts no device, and at
  the top it traces to the slices' pins without looking inside them. ``fakeram7_64x256`` has no layout and stands as
  its LEF pins.
* The SRAM has a typical view only. Its delays take twice the cells' derate, at every corner, and its power is an
  estimate from its model plus the specification's 4 mW per SRAM accessed every cycle.
* One set of RC rules serves every corner, so the parasitics are the same at SS, TT and FF.
* The top is timed in sign-off with the slices as their timing models, not flat. ``make flat-timing`` times the whole
  block flat in function, shift and capture, with the top's constraints of each mode: setup at SS, hold at SS and
  FF, and the core skew in function only. In shift OpenSTA passes no edge through a clock gate whose test enable is
  held high, so the check sets those enables to don't care, which also times the gates' enables in shift.
* Logic equivalence is proved with ``scan_en`` low, and the scan outputs are not compared; the chains are checked by
  ``make scan-shift`` (a shift through every chain with a capture between) and ``make scan-map``.
* Power comes from zero-delay simulation, so glitch power is left out, and each slice counts with the power of its own
  run.
* The clock-domain crossing check searches function and capture; shift only shifts the chains. ``rst_n``,
  ``test_mode`` and the snapshot request are listed crossings with a reason, and not verified by the check; Gray
  coding, pulse widths and data stability are left to the bench.
* IR drop is static, with ideal supplies at the bumps; no dynamic drop was analysed.
