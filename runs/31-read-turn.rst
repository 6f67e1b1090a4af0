===================================================================
Run 31: the line store port's read turn, laid out and signed off
===================================================================

Run 29 gave a write-back read the next read of the slice's line store port once a snoop read had held it back, so
that snoop and write-back reads take turns. The turn flag (``pull_turn_q`` in ``rtl/tub_slice.sv``) was set in every
cycle in which a write-back read was asked for while a snoop read waited, and cleared when a write-back read was
accepted. With another GO_WritePull queued it was set again in the next cycle, unless the snoop read issued in that
very cycle, which it seldom could, because a read issues only without a line write and with a free data-lane place.
Write-back reads then took every read for as long as the host answered the slice's DirtyEvicts faster than the port
and the data lane drained them, and a snoop that needed its line's data got no RspIFwdM and no data beat: at full
rate with half of the lines in one slice, or with data credits that come slowly.

Cause and mend
==============

The flag is now set only when a snoop read issues while a write-back read waits (``snoop_read_accept`` in place of
``snoop_read_waiting``), so each kind gets one read before the other gets the next (``e16a914``). The other turn and
yield flags added in run 29 were read for the same flaw, a turn taken again before the other side is served:

- The key read port's yield is set only when the ownership engine takes the port while an eviction pick is ready, and
  for one cycle, in which the ownership engine cannot take it, so the eviction picker is served if still ready.
- The snoop queue's round-robin pointers move only on an accepted read or an accepted response. Responses wait only
  while a read is accepted in the same cycle, and reads are bounded by the four snoop credits.
- The link merge's ages clear only on the slice's grant in the lane or when nothing of it waits, and an urgent slice
  stays urgent until it is granted.

None of them has the flaw, so only the port's turn changed. Interface, Link credits now also gives the merge's bound
as a figure (``5029b54``), and Specification, Egress derives it.

Cases
=====

The bench cases (``1fa47f7``, in the snoop_race run and under ``+test=snoop_behind_pulls``) fail on the RTL before
the mend and pass with it:

.. list-table::
   :header-rows: 1
   :widths: 46 12 21 21

   * - Case, cycles from the snoop
     - bound
     - before the mend
     - run 31
   * - Full rate, every second line in slice 2 (then 5), host answering 2 to 8 cycles after each request, six snoops
       of Committed or Evicting lines of that slice: response and data beat
     - 200
     - none within 200 in slices 2 and 5
     - 16 and 18
   * - 2 data credits back 16 cycles after use, stream of slices 0 and 1, a snoop of an Evicting line of slice 0, 1
       or 4 at 1,500 cycles: response and data beat
     - 400
     - slice 0: 520 and 527, slice 1: 434 and 441, once the stream is stopped; slice 4: 15 and 54
     - slice 0: 32 and 172, slice 1: 35 and 174, slice 4: 15 and 48

The third slice of the slow-data case (4) is outside the busy pair, has no write pulls of its own competing with the
snoop, and passes on both RTLs. The full-rate case catches the fault in the bench's draw (seed 1); without the mend
some slices of other draws stay under the bound (186, 152 and 194 cycles in slices 4, 6 and 7 of a trial of 14
snoops each), since the stall needs a GO_WritePull queued at the right time. snoop_race grew from 39,934 to 54,134
cycles against its watchdog of 60,000.

Layout
======

``make layout`` laid out both levels again from synthesis on the mended RTL (about 17 minutes). Every stage ran as
before, including the slice's ECO stage and the top's ECO and fix stages, so no ECO script or patch became unneeded.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure (flow, final stage)
     - tub_slice
     - run 29
     - tub
     - run 29
   * - Placed standard cells (``make cell-census``)
     - 42,207
     - 42,356
     - 27,060
     - 26,379
   * - Standard-cell area (um2, flow)
     - 6,924.7
     - 6,919.3
     - 3,859.8
     - 3,827.0
   * - Utilization after the scan swap, at placement, routed
     - 59.8%, 61.3%, 64.7%
     - 59.7%, 61.3%, 64.6%
     -
     -
   * - Flow's last setup and hold (ps)
     - +6.6, +6.1
     - +13.6, +6.1
     - +11.3, +3.7
     - +50.0, +3.6

The top's worst setup path in the flow is now a link input (``lnk_h2d_rsp_opcode[1]`` to the merge's response input
register), which carries five hold cells of 473 ps together at SS, put in for hold at FF; in run 29 the top's worst path
had 50 ps. Its hold cells grew from 2,222 to 2,897, 1,764 of them on paths from the input ports.

Sign-off and own checks
=======================

``make signoff SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`` on run 31's layouts ran the whole sign-off
of the slice and then of the top, with the project's checks beside.

The slice passes: ``SIGNOFF PASS tub_slice: 28 passed``, setup +13.2 ps, hold +1.7 ps (a shift-mode flop at the
input ``outcome_abort[11]``, FF), 11.487 mW. Its draws catch 28 of 30 mutants (93.3%) and 17 of 20 in control logic
(85.0%), with the same five survivors as run 30, all of listed kinds. Coverage 99.33% of lines and 99.37% of
branches.

The project's checks beside it all passed on run 31's layouts: flat timing in function +25.1 ps setup and +3.7 ps
hold with 59.8 ps of core skew, in shift +975.0 ps and +3.7 ps (25.6 ps of skew), in capture +23.0 ps and +3.7 ps;
idle power 11.7% at SS and 7.6% at TT; function IR 0.242% in the slice, 1.712% in the top, 1.955% together; shift IR
0.060%, 0.940% and 1.001%; scan shift, scan map and reset X passing; SLVT share 1.1% and 0.4%; the four equivalence
proofs of the routed netlists EQUIVALENT; the cell census passing.

CI on a clean clone of ``e0a6a86`` with an empty HOME ran ``.ci/run`` to its end with rc 0 in 118 minutes, beside the
sign-off run. Its top draw caught 28 of 30 mutants and 19 of 20 in control logic; the survivors are the test clock's
phase constant, the APB reset synchronizer's test bypass and slice 3's control gate hold count, all of listed kinds.

The top fails. Its slack check read two hold ends below zero, both at FF: -0.63 ps in function at the scan input of
``u_link_merge.g_host[1].snp_addr_q[8]``, from the neighbouring register of ``g_host[0]`` (a scan hop), and -1.93 ps
in shift at the first stage of ``u_registers.u_enable_sync``, from the APB control register ``ctrl_fabric_enable``,
which the shift mode clocks on the APB registers' own branch of ``tclk_g0``. The flow had read +5.21 and +7.87 ps at
the same ends, so sign-off read them 5.8 and 9.8 ps worse, against the top's hold margin of 3 ps. The run had passed
its bench (17 of 17) and the other checks it had reached (LVS, grid, parasitics, electrical, corners) when the
machine that ran it was shut down, before its gate-level, mutant, coverage, IR and DRC checks ended, so it gave no
verdict; its slack check had already failed. Run 32 repairs the top's hold once more at its last fix stage.

What failed or went unchecked
=============================

- The top's two hold ends above: the sign-off of record for the top is run 32's.
- The full-rate case catches the stall in the bench's draw only; some slices of other draws stay under its bound
  without the mend (above). The slow-data case in slice 4 passes without the mend.
- snoop_race now takes 54,134 cycles against its watchdog of 60,000.
- The slice's hold slack at sign-off is +1.7 ps, at a shift-mode input.
