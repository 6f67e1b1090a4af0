=============
Design review
=============

The architecture was reviewed before any design work by reviewers who had no part in it and were given only the
requirements and the plan. They worked concrete cases through it step by step, recomputed its budgets, and reported
only faults they could show with a failing case. The fixes changed the architecture, so the changed plan was reviewed
again in the same way. Rows 1 to 15 come from the first review and rows 16 to 21 from the second. Rows 22 and 23 are
hazards of the slice's control clock gate, which was added later for idle power, and row 24 of the gates added in run
16; they were worked through when the gates were added, and the gates have not had an independent review yet. Rows 25
to 28 are faults of release 1.1 against its own Interface, found after it was laid out; their fixes (run 25) have not
had an independent review yet either. Row 29 is a fault of run 25's egress repair at the edge of the Throughput rule,
found after that run was laid out; its fix (run 26) has not had an independent review yet. Rows 30 to 32 are fixed
choices that let one requester wait without end, and row 33 the idle power that run 26 took over its limit; their
fixes (run 28) have not had an independent review yet. Row 34 is a fault of the read turn added for row 31, found
after run 29 was laid out; its fix (run 31) has not had an independent review yet. Every fix is part of the Specification and the Interface.

Bench runs are named by their ``+test`` argument (Verification, Bench runs). The message model and the pipeline model
are the two protocol models.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Tag 3 commits, line A waits Committed for write-back, the fabric reuses tag 3 for A. The line counts as its own
       transaction's, overwrites committed data and sends no request, and an abort of the new use frees the old
       unwritten lines.
     - serious
     - Own-transaction match, commit and abort act on Pending and Owned entries only. A hit on a Committed, Evicting
       or Orphaned entry of any tag is a conflict.
     - Bench run conflict (tag reuse before write-back ends). Message model.
   * - 2
     - A snoop aborts tag 5 while its lines still arrive. An early completion frees the tag, the new tag-5
       transaction's lines are dropped as the old one's, and the new transaction commits in part.
     - serious
     - The completion, for either outcome, is sent only after the transaction's last line has been taken.
     - Bench run abort_race (snoop abort mid-stream, then immediate tag reuse).
   * - 3
     - A held snoop to an Owned line waits for a commit that needs another line's GO_E. The snoop response then
       depends on the block's own request, and two such agents deadlock.
     - serious
     - A voted slice sends an abort request on a snoop hit and the coordinator's decision is final. The hold lasts the
       decision latency only, in a queue in the slice, and a snoop credit returns when its snoop is answered.
     - Message model (deadlock, ownership). Bench run snoop_race (GO_E withheld while the partner line is snooped).
   * - 4
     - An abort frees an entry whose RdOwnNoData is outstanding. The entry is reused for line Y with the same queue ID,
       the late GO_E for X makes Y Owned, and Y commits without ownership.
     - serious
     - New state Orphaned, in which the entry keeps its queue ID and credit until its GO_E, then frees.
     - Pipeline model. Bench run abort_race (abort with GO_E delayed, then reallocation).
   * - 5
     - An abort frees a transaction's entries while one of its lines is still in a stream register. The line is
       allocated later, joins a reused tag, and aborted data commits.
     - serious
     - Aborted bit per slice and tag, set by the abort, cleared by the tag's closing. Lines in between are dropped and
       their credits returned.
     - Pipeline model. Bench run abort_race (abort with lines in flight to far slices).
   * - 6
     - With one request lane per row, each committed line needs two requests. Addresses in one row need two per cycle
       from one lane, so throughput halves.
     - serious
     - Separate ownership and eviction request lanes in each row. The link merge fills both link slots from any of the
       four.
     - Bench run workload (fill and drain overlapping). Bench run capacity (all lines in one row).
   * - 7
     - A slice's two macros share one port, so lines at a 512-byte stride (one slice) run at half a line per cycle each
       way.
     - minor
     - None in the design. The Interface states the address-spread condition, and the throughput workload spreads
       lines by address.
     - Bench run workload figures. Bench run capacity (single-slice stride, rate recorded).
   * - 8
     - A core reset alone in mid-traffic. The H2D response channel cannot refuse a GO_WritePull during reset, a later
       GO_WritePull names a reused queue ID, and the credit counts restart out of step with the link's.
     - serious
     - ``rst_n`` alone clears the core domain. The fabric and the link controller reset their channel state with it,
       and buffered updates are lost without completion (integration rule).
     - Bench runs reset_core, reset_apb and reset_both (minimum length, random start, access in the first cycle).
   * - 9
     - Event counters in the ``pclk`` domain miss core events, which come up to 8.5 times per ``pclk`` cycle.
     - minor
     - Counters count on ``clk``, and APB reads a snapshot through a handshake.
     - Bench run registers (counters read under full load).
   * - 10
     - A Johnson counter leaves two group clocks high when ``tclk`` stops, so a change of ``scan_en`` puts a rising
       edge on the clock mux output while the scan enable is settling.
     - serious
     - Group clocks are ``tclk`` behind gates opened in rotation, 1.25 ns pulses that park low. Modes change only with
       the clocks stopped low.
     - Shift simulation on the final netlist with the mode-change procedure. Sign-off timing in shift and capture.
   * - 11
     - The 12 um west and east strips cannot carry the fork. Every stream bit (and about 650 egress bits) crosses
       between the rows inside the strip, about 72% of the M3, M5 and M7 tracks at the cut.
     - serious
     - The 12 um limit holds for the channels between slices and the margins. The west and east strips are sized for
       the fork, about 20 um, and the first global route sets the figure.
     - Top global route (overflow and congestion at the strips). Floorplan check (channels and margins at most 12 um).
   * - 12
     - About 1,200 stream and egress pins do not fit in half a slice edge (about 950 places at two-track spacing).
     - serious
     - Pins spread over the whole west and east edges on M4 and M6 at equal heights (about 30% of tracks). Macros
       keep a few microns off those edges.
     - Slice global route (congestion at the pins). Floorplan check (pin sides).
   * - 13
     - At SS, 100 C an SLVT cell leaks about 40 times an RVT cell. At the 35% cap that is several milliwatts, all of it
       at idle.
     - minor
     - The idle limit includes leakage and is judged at SS. Synthesis starts from RVT and uses SLVT only where a path
       needs it, and the last layout stage moves cells with slack to spare to higher thresholds.
     - Idle power check (bench runs idle and workload, SS and TT). SLVT share check.
   * - 14
     - The slice area estimate is low. About 5,400 flops give about 3,640 um2 of cells, so the slice needs about
       12,500 um2 at 54%.
     - minor
     - Estimate corrected in Specification, Floorplan. The first synthesis sets the outline.
     - Trial synthesis (cell count). Utilization check.
   * - 15
     - A line written by every update (a counter) aborts each new update until the previous write-back drains.
     - minor
     - Kept, so a conflict on a Committed or Evicting line aborts. Stated in Interface as a known cost.
     - Bench run conflict (hot-line abort rate recorded).
   * - 16
     - An abort outcome that reaches a slice after the tag's closing sets the aborted bit, and nothing clears it. The
       next use of the tag loses its lines in that slice.
     - serious
     - An abort sets the aborted bit only if the closing has not been seen yet. A closing that finds the bit set clears
       it and leaves the tag unclosed.
     - Pipeline model. Bench run abort_race (abort after the closing passed).
   * - 17
     - Write-back data and snoop data both carry the line's own queue ID, so the host cannot tell a GO_WritePull's data
       from a snoop's.
     - serious
     - Data carries the host's UQID: that of the GO_WritePull (new port ``lnk_h2d_rsp_uqid``) or of the snoop.
     - Message model. Bench run snoop_race.
   * - 18
     - A ready vote in flight while a tag aborts reaches the coordinator after the completion and counts for the next
       use of the tag, which commits without all its lines.
     - serious
     - After its decision the coordinator ignores votes and abort requests for the tag until the completion is sent,
       and sends it only after the slices' cleared votes have arrived (decision plus five cycles).
     - Pipeline model. Bench run abort_race (ready vote in flight during an abort).
   * - 19
     - A snoop takes an Evicting line's data and the host then answers the DirtyEvict with GO_WritePull. The write-back
       overwrites newer data at the host, and nothing marks it as stale.
     - serious
     - A snooped Evicting entry is marked, and a later GO_WritePull sends the data with ``lnk_d2h_data_bogus`` high.
       GO_WritePull_Drop just frees the entry.
     - Message model. Bench run snoop_race (snoop on Evicting, then GO_WritePull).
   * - 20
     - After a capture the group counter stands anywhere, and the tester cannot tell which group the next ``tclk`` edge
       pulses, so chains shift out of step with the patterns.
     - serious
     - The counter is cleared while ``test_mode`` is low, so the first edge pulses group 0. The port ``tclk_phase``
       shows the next group at all times.
     - Shift simulation on the final netlist, from function mode and again after a capture, with ``tclk_phase``
       checked at every edge (run 16). Its bad input, the counter clocked by ``clk`` as well, fails only after the
       capture (run 17).
   * - 21
     - A change of ``test_mode`` or ``scan_en`` while ``pclk`` runs switches the APB flops' clock mux with a live
       input and can put a false edge on them.
     - serious
     - Modes change only while ``clk``, ``pclk`` and ``tclk`` are all stopped low (Integration, Mode changes).
     - Shift simulation on the final netlist with the mode-change procedure. Sign-off timing in shift and capture.
   * - 22
     - The slice's control gate closes in the cycle that frees the last entry, so the freed entry never reaches the
       credit sums and the distributor counts the slice one entry short for good.
     - serious
     - The gate stays open for 8 cycles after its last cause, longer than the freed-entry, credit-sum and vote
       pipelines.
     - Bench, every run (with a hold of one cycle the random run fails on the distributor's credit check).
   * - 23
     - A snoop arrives while the control clock is stopped and hits an entry, whose state then never changes.
     - minor
     - None needed: a snoop can hit only an occupied entry, and an occupied entry keeps the control gate open. The snoop
       responder, its hit register and the response queue have a gate of their own that opens on the arriving snoop
       (row 24).
     - Bench runs snoop_race and idle.
   * - 24
     - A gate of run 16 closes while a register behind it still has to change: a queue slot's blocked flag, a queued
       snoop response waiting for its grant, an outcome register clearing, or a synchronous reset. A response or
       outcome is then lost or repeated.
     - serious
     - Each enable is a superset of its registers' load conditions (Specification, Clock selection and gating): the
       snoop gate opens on a snoop, a response grant, or while the responder reports a snoop in its stages, a valid
       or blocked slot, a queued response or its request pulse; every gate is open in reset.
     - Bench, every run, at both levels; sign-off's bench on the final netlists (gatesim) and mutants (run 16).
   * - 25
     - Every line of a stream goes to slice 7, or a third of a full-rate stream goes to slice 3. Each egress lane of
       the slice had four places, each freed only when its grant came back, about ten cycles after the request in
       column 3, so the lane carried at most 0.4 messages per cycle and less under round-robin grants on loaded D2H
       channels (374 and 871 lines per 1,000 cycles against 380 and 1,000).
     - serious
     - Eight places on the own and evict lanes and five on the data lane. The link merge counts a request as soon as
       it is registered and grants a slice with two or more waiting messages ahead of the others of its row, and that
       row ahead of the other.
     - Bench run capacity (its egress streams, ``+test=egress_rate`` alone), and workload.
   * - 26
     - A transaction writes 40 lines to one slice and repeats 12 of them. The repeats take credits that come back only
       about 12 cycles later, so the slice's free count reads zero and the line is dropped with a capacity abort,
       every time the update is retried.
     - serious
     - The distributor holds a line whose count is zero for 11 cycles after each launch to its slice.
     - Bench run capacity (its repeated-line cases, ``+test=capacity_repeats`` alone, and real overflows).
   * - 27
     - A GO_WritePull_Drop arrives while write pulls of the same slice wait for D2H data credits. It waited behind them
       in the write-pull queue, so its entry stayed Evicting and a new use of the line conflicted.
     - serious
     - A Drop frees its entry at once unless a snoop on that entry is being decided or waits for its line read.
     - Bench run conflict (``+test=drop_behind_pulls`` alone).
   * - 28
     - A core reset alone during an APB read of a counter clears the snapshot registers at a ``clk`` edge inside the
       setup and hold window of the ``pclk`` edge that registers the read data, so the read can mix old and cleared
       bits or go metastable.
     - serious
     - The snapshot registers have no reset. A core reset clears them through a request and grant handshake with the
       ``pclk`` side, and counter reads return 0 while the grant is high.
     - Bench run reset_core with the snapshot probe in the project's simulator (``make ci-sim``); sign-off's crossing
       check.
   * - 29
     - Half of a full-rate stream goes to slice 3 or slice 7, the most that the Throughput rule allows a slice. With
       five data places, about ten cycles of grant round trip in column 3 and grants that the row's data lane gives
       the other slices first, the data store found its message queue full for a cycle now and then, and the slice
       took and wrote back 998 lines per 1,000 cycles (slice 3, host answering in 6 cycles) and 991 (slice 7, in 4),
       against 1,000.
     - minor
     - Six data places.
     - Bench run capacity (its half streams, ``+test=egress_rate`` alone).
   * - 30
     - The link merge served slices with two or more queued messages first. With the D2H request credits coming back
       slower than two busy slices asked for them, a lone RdOwnNoData of a third slice, or a lone data beat with the
       data credits short, was never granted while the stream lasted, so its transaction or snoop did not complete.
     - serious
     - A slice that has waited 31 cycles since its last grant in a lane counts as urgent too, and urgent slices and
       rows take turns.
     - Bench run capacity (``+test=lone_messages`` alone).
   * - 31
     - The line store's port takes line writes first. Repeated lines and lines of an aborted transaction take no
       entry, so a stream of them written in every cycle held a snoop's line read, or a write-back read, for as long
       as it lasted (966 cycles behind 1,000 repeats).
     - serious
     - After 32 cycles of line writes in a row with a read waiting, the slice holds its credits back with
       ``credit_pending`` high, so the distributor stops its lines without a capacity abort. Snoop and write-back
       reads take turns, and so do the pickers on the key read port.
     - Bench run snoop_race (``+test=read_behind_repeats`` alone).
   * - 32
     - The eviction picker took the lowest Committed entry each time a DirtyEvict place freed. With the host
       answering after 113 to 120 cycles, new commits kept lower entries Committed and higher ones waited for their
       DirtyEvict for as long as the stream lasted. The RdOwnNoData picker and the snoop queue chose the same way.
     - serious
     - Round-robin pickers over the table, from the entry after the last one picked, and over the snoop queue.
     - Bench run capacity (``+test=evict_order`` alone).
   * - 33
     - Idle power was 15.1% of full load at SS (run 26), over the 15% limit. Every snoop of the idle run opened the
       snoop clock of all eight slices, and the top's core tree reached 486 flops that loaded every cycle.
     - serious
     - The link merge sends a snoop's valid only to its slice. The top's pipelines of requests, grants, credits and
       outcomes run on gates that close when nothing is in flight.
     - The project's idle-power check (``make checks``).
   * - 34
     - The write-back read's turn at the line store's port was set in every cycle in which a write-back read was
       asked for while a snoop read waited. With another GO_WritePull queued it was set again at once, so write-back
       reads took every read while the host kept answering the slice's DirtyEvicts, and a snoop that needed its
       line's data got no RspIFwdM and no data beat: for 5,000 cycles at full rate with half of the lines in the
       slice, and for 20,000 cycles with the data credits coming slowly.
     - serious
     - The turn is set only when a snoop read issues while a write-back read waits, so the two kinds alternate.
     - Bench run snoop_race (``+test=snoop_behind_pulls`` alone).
