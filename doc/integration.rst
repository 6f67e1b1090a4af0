===========
Integration
===========

Sonorant-TUB is delivered as one hard macro, ``tub``, that holds eight placed copies of the hardened slice
``tub_slice``. It abuts the fabric on its west edge and reaches the link controller across the die on its east edge.
The ports and their behaviour are given in Interface, and the clocks, modes and budgets in Specification.

Hand-off views
==============

The Makefile builds every view from a clean checkout and the installed tools. The views are taken from the signed-off
databases of both levels. None of them exists yet. They are produced by the first complete run to GDS.

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - View
     - Levels
     - Contents
   * - GDS
     - ``tub`` (slices and macros merged in)
     - Final layout with the standard cells and the ``fakeram7_64x256`` macros merged
   * - LEF
     - ``tub``, ``tub_slice``
     - Abstract: outline, pins with layers, routing blockages up to M7, supply pins on M8 and M9
   * - Liberty
     - ``tub``, ``tub_slice``
     - Timing model per corner (slow and fast) and mode (func, capture, shift), written from the signed-off SDC
   * - Netlist
     - ``tub``, ``tub_slice``
     - Final Verilog netlist with scan chains and clock tree, without fill cells
   * - SPEF
     - ``tub``, ``tub_slice``
     - Parasitics extracted from the final layout
   * - SDC
     - ``tub``, ``tub_slice``
     - One constraint file per mode (func, shift, capture), arranged by clock and interface
   * - Scan map
     - ``tub``
     - Every scan cell with its chain, position, polarity and placed location, checked against the final netlist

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
M8 and M9 for its power mesh, which must be fed by bumps at 50 um pitch for each rail over the whole block.

Clocks
======

``clk`` and ``pclk`` are asynchronous to each other and to ``tclk``. ``tclk`` runs only in shift mode. The block
builds its own clock tree from each clock pin, and the Liberty model gives the insertion delays.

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
bit after it. The tester changes the inputs of group ``g`` after that group's falling edge (1.25 ns after its rising
edge) and strobes its outputs before the group's next rising edge, 10 ns later. A shift of ``n`` positions takes
``4n`` ``tclk`` cycles, ``n`` pulses of every group.

The scan cells have only an inverting output, so data inverts from cell to cell along a chain. The scan map gives each
chain's length and the polarity of every cell, from which the tester computes the expected output. From the plan's
estimates a slice chain holds about 680 cells and a top chain about 1,300, so the top's chains set the shift length.
The scan map from the final netlist replaces these figures.

The reset synchronizers, the reset register at each slice input and the test clock generator are outside the chains.
In test mode the reset synchronizers are bypassed, so ``rst_n`` and ``presetn`` act directly.

Scan map
========

The scan map gives every scan cell of the block one row: its chain, its position, its polarity, its clocks and its
placed location. ``make scan-map-top`` writes the block's map to ``build/tub/scan_map.csv``, with a row for each of the
4,500 top cells and the 7,522 cells of each of the eight slices (64,676 rows). ``make scan-map-slice`` writes the map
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

   43,61,u_slice5/u_table.state_q[3][0]$_SDFFE_PP0P_,SDFHx1_ASAP7_75t_R,clk,tclk_g3,216.981,190.935,0,1

This cell is at position 61 of chain 43, which is chain 3 of slice 5, and it shifts on ``tclk_g3``. It captures the
complement of the bit applied at ``scan_in[43]``, and its captured value reaches ``scan_out[43]`` unchanged.

In the final netlists 48 slice chains hold 940 cells and 16 hold 941, and the four top chains hold 1,125 cells each, so
a full load takes 1,125 pulses of every group. After a load of ``N`` pulses, the cell at position ``p`` holds the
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
the same for every cell of one chain (odd on 20 of the 68 chains).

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
(60.453, 85.185), which gives (216.981, 190.935).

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
