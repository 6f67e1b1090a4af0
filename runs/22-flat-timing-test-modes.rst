==========================================
Run 22: flat timing in shift and capture
==========================================

Flat timing had covered function mode only, while sign-off times shift and capture on each level alone, with the
slices as timing models at the top. ``make flat-timing`` now also times shift and capture through both levels: the
top's netlist and routed SPEF, the slice's netlist and routed SPEF in each of ``u_slice0`` to ``u_slice7``, and the
top's own constraints of the mode (``constraints/tub_shift.sdc``, ``constraints/tub_capture.sdc``). Each test mode
must meet setup at SS and hold at SS and at FF. Function mode is timed as before (setup at SS, hold at FF, the core
skew against 100 ps). Every mode and corner has an sta session of its own, at most three at once with two threads
each, and the check passes only if every mode passes.

We ran the script on the layouts of release 1.0 (commit ``72e9a2e``), copied unchanged to
``/var/cache/tub-build/release-1.0``:

.. code-block:: text

   python3 scripts/flat_timing.py --top-netlist /var/cache/tub-build/release-1.0/tub/final.v \
     --slice-netlist /var/cache/tub-build/release-1.0/tub_slice/final.v \
     --top-spef /var/cache/tub-build/release-1.0/tub/final.spef \
     --slice-spef /var/cache/tub-build/release-1.0/tub_slice/final.spef \
     --parasitics routed --work /var/cache/tub-build/flat_modes/release-1.0

Shift through both levels
=========================

The group clocks are generated at the gates of ``u_test_clock`` in the top and reach each slice's clock mux through
the top's wires, so the flat netlist takes the top's shift constraints as they stand. Both constraint files read flat
without a warning, and no adapted copy of either was needed. Three things still differ from timing the top alone.

OpenSTA passes no rising edge through an ``ICGx*`` cell whose ``SE`` pin is held at 1. With ``scan_en`` held high,
every register behind a clock gate, in either level, sees only the falling edge of its group clock and goes
untimed without a message. A first session without parasitics showed ``u_slice1/u_table.state_q[38][2]`` with a
falling arrival of ``tclk_g1`` at 4,147 ps and no rising one. The check therefore sets the ``SE`` pins of the
7,967 clock gates that ``scan_en`` drives to don't care (``set_logic_dc``) before it reads the constraints.
``scan_en`` still holds every scan flop and both levels' clock muxes on their shift inputs. sta then warns once for
each of those pins that the value from ``scan_en`` differs (Warning 1521). The check counts these apart and fails on
any other warning while the constraints are read. The gates' enables are now timed in shift as well, which adds
checks and removes none. A test mode also fails if any register or SRAM clock pin is left without a clock edge.
A session at SS from a copy of the script without the don't care shows what that catches: 64,180 of the 64,698
clock pins had no edge (60,056 in the slices, 4,124 in the top), yet the slack read as if all was well.

.. code-block:: text

   setup_wns_ps 980.6
   hold_wns_ps 56.4
   clocked_registers 518
   unclocked_registers 64180

The registers of slices 0 and 6 are in group 0, so in flat timing they count in the mean arrival of ``tclk_g0``.
That arrival is the reference of the fabric, link and group 0 scan ports, and the latency of the tester clocks of
groups 1 to 3. The top alone sees only its own registers there.

The test modes read the parasitics before the constraints, as sign-off does, so that ``at_mean_arrival`` and
``mean_clock_arrival`` measure the routed tree. Function mode keeps its old order, and its figures are unchanged.
The order moves the port reference a little. The worst setup path at FF, ``scan_in[6]`` to
``u_slice0/control_hold_q[3]``, reads +275.4 ps in capture and +277.9 ps in function. Function mode picks its
reference register before the parasitics are read (``u_slice0/u_egress_hop.egress_out_data_data[103]``, at 336.3
ps at FF), and capture picks it after (``u_slice6/u_table.key_q[1251]``, at 338.7 ps).

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 14 20

   * - Mode
     - Setup, SS (ps)
     - Hold, SS (ps)
     - Hold, FF (ps)
     - Sessions, SS and FF (s)
   * - func
     - +10.4
     - +27.2
     - +8.9
     - 386, 390
   * - shift
     - +980.6
     - +27.2
     - +8.9
     - 442, 418
   * - capture
     - +10.4
     - +27.2
     - +8.9
     - 354, 368

Before this run only the function row was checked flat (run 21: +10.4 ps at SS, +8.9 ps at FF, skew 83.0 ps), and
function mode reads the same figures now. The whole run took 810 s, with at most 5.7 GB a session, and it shared
the machine with layout runs. An earlier run of the same script took 974 s and gave the same figures.

.. list-table::
   :header-rows: 1
   :widths: 10 10 30 30 20

   * - Mode
     - Check
     - Startpoint
     - Endpoint
     - Kind
   * - shift
     - setup, SS
     - ``u_test_clock.phase[0]``
     - ``tclk_phase[0]``
     - output port on ``tclk``
   * - shift
     - hold, SS
     - ``u_slice1/u_stream_hop.stream_out_addr[39]``
     - ``u_slice1/u_stream_hop.stream_out_data[288]``
     - scan hop in a slice
   * - shift
     - hold, FF
     - ``u_slice2/u_table.state_q[43][0]``
     - ``u_slice2/u_table.snoop_hit_q[24]``
     - scan hop in a slice
   * - capture
     - setup, SS
     - ``u_slice0/u_commit_sequencer.pick_index_q[0]``
     - ``u_slice0/u_ownership_engine.u_own_queue.slot[1][10]``
     - register to register in a slice
   * - capture
     - hold, SS
     - ``u_slice0/u_stream_hop.stream_out_addr[39]``
     - ``u_slice0/u_stream_hop.stream_out_data[288]``
     - scan hop in a slice
   * - capture
     - hold, FF
     - ``u_slice3/u_table.state_q[43][0]``
     - ``u_slice3/u_table.snoop_hit_q[24]``
     - scan hop in a slice

.. code-block:: text

   shift: worst setup at SS: 980.6 ps (TNS 0.0 ps), u_test_clock.phase[0]$_DFF_PN0_ to tclk_phase[0]
   shift: worst hold at SS: 27.2 ps (TNS 0.0 ps), u_slice1/u_stream_hop.stream_out_addr[39]$_DFFE_PP_ to
     u_slice1/u_stream_hop.stream_out_data[288]$_DFFE_PP_
   shift: worst hold at FF: 8.9 ps (TNS 0.0 ps), u_slice2/u_table.state_q[43][0]$_SDFFE_PP0P_ to
     u_slice2/u_table.snoop_hit_q[24]$_DFFE_PP_
   shift: 64698 register and SRAM clock pins, each with a clock edge; constraints/tub_shift.sdc read without
     warnings; 7967 clock gate test enables set to don't care, 7967 of them held at 1 by the constraints
   flat-timing PASS: shift, setup 980.6 ps at SS, hold 27.2 ps at SS, hold 8.9 ps at FF, constraints/tub_shift.sdc,
     routed parasitics
   flat-timing PASS: capture, setup 10.4 ps at SS, hold 27.2 ps at SS, hold 8.9 ps at FF,
     constraints/tub_capture.sdc, routed parasitics

Both modes meet. The worst holds in shift are the same scan hops as in function and capture. Both registers of
each hop sit in one slice behind the slice's clock mux, so the clock that drives the tree changes nothing of their
skew. The paths that cross between groups are far from binding. From slice 4 (group 2) to slice 5 (group 3) the
egress data has +1,696 ps of setup at SS, and the top's coordinator reaches the enable of slice 7's boundary gate
with +1,300 ps.
At the scan ports, the tightest hold is ``u_slice3/response_cqid_q[22]`` to ``scan_out[25]`` with +107.8 ps at FF,
and setup has more than 8 ns left. In capture the figures equal function mode's, since both run the core clock
through the same muxes.

Bad inputs
==========

``make flat-timing-bad`` keeps its function case and adds one bad constraint file for each test mode, each timed in
its own mode alone. ``tub_shift_group_phase.sdc`` generates ``tclk_g1`` half a tclk period later than its gate
makes it, so the tester's scan inputs of the group 1 chains leave no time for the path.
``tub_capture_hold_uncertainty.sdc`` adds 400 ps of hold uncertainty on ``clk`` in capture. We ran the target with
its inputs and work folder pointed at the release layouts:

.. code-block:: text

   make flat-timing-bad CHECKS=/var/cache/tub-build/flat_modes/bad \
     flat_timing_routed="--top-netlist /var/cache/tub-build/release-1.0/tub/final.v \
       --slice-netlist /var/cache/tub-build/release-1.0/tub_slice/final.v \
       --top-spef /var/cache/tub-build/release-1.0/tub/final.spef \
       --slice-spef /var/cache/tub-build/release-1.0/tub_slice/final.spef --parasitics routed"

It passed (exit 0, 1,073 s), because each case failed as it must:

.. code-block:: text

   flat-timing FAIL: func, setup -554.6 ps at SS, hold 8.9 ps at FF, core clock skew 83.0 ps at SS over 64625
     registers (4433 top, 60192 in slices; target 100 ps), routed parasitics; missed: setup
   shift: worst setup at SS: -544.5 ps (TNS -7036.1 ps), scan_in[59] to u_slice7/u_table.tag_q[158]$_DFFE_PP_
   flat-timing FAIL: shift, setup -544.5 ps at SS, hold 27.2 ps at SS, hold 8.9 ps at FF,
     tests/cases/flat_timing/tub_shift_group_phase.sdc, routed parasitics; missed: setup at SS
   flat-timing FAIL: capture, setup 10.4 ps at SS, hold -364.8 ps at SS, hold -383.1 ps at FF,
     tests/cases/flat_timing/tub_capture_hold_uncertainty.sdc, routed parasitics; missed: hold at SS, hold at FF

In shift the 16 failing paths are the scan inputs of the group 1 chains, one a chain, each from its port through
the top into the first scan flop of its chain in slice 1 or slice 7. A session that ran past its time limit and an
SDC file that did not exist each failed the check too, as did a copy of the capture constraints (not kept) with one
more line whose pin matched nothing:

.. code-block:: text

   Warning 363: capture_unmatched.sdc line 2, pin 'u_test_clock.g_group*.u_gate.u_nothing/GCLK' not found.
   flat-timing FAIL: capture, setup 10.4 ps at SS, hold 27.2 ps at SS, hold 8.9 ps at FF,
     /tmp/icg/capture_unmatched.sdc, routed parasitics; missed: 1 warnings reading /tmp/icg/capture_unmatched.sdc
     at SS (see ...), 1 warnings reading /tmp/icg/capture_unmatched.sdc at FF (see ...)

So did one full run in which the script was changed while two sessions were reading it: both stopped with a Tcl
error, and the check failed function and shift mode.

Not checked
===========

- The core skew target is checked in function mode only, and the spread between the group clocks in shift is not
  measured here.
- The scan flops' setup and hold checks on ``D`` and ``SI`` do not depend on ``SE`` in the library, so shift also
  times the functional inputs and the other modes the scan inputs. This adds checks and removes none.
- The slices' own shift constraints are not used flat. The top's constraints of each mode govern.
- ``make flat-timing`` was not run on ``build/`` in this run. The script was run directly on the release
  layouts, and ``make flat-timing-bad`` with its inputs and work folder pointed at them.
