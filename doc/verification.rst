============
Verification
============

Sonorant-TUB is verified at three levels. A self-checking testbench drives the top through its ports and compares
everything it sees with a reference model. Two protocol models check the coherence rules before the RTL that applies
them is written. The netlists and layouts are checked by the sign-off command and by a few scripts of the project for
what that command does not measure.

The Status lines below say what has run and with what result. A part marked planned has not been written, and no
result is claimed for it.

Reference model
===============

The reference model is written from Interface, not from the RTL, by someone other than the RTL's author, and sits in
the testbench. It works at transaction level. It follows every tag and every line address through the states of
Interface, Line states, predicts the requests, responses, data and completions, and checks the rules of Interface,
Rules in every order in every cycle. Where Interface, Requests that meet says that the order is free, the model
accepts each allowed outcome and then follows the one that the block chose, so a later check still binds. It also
models the link controller and the host (credits, GO_E, GO_WritePull or GO_WritePull_Drop, snoops from a second
agent) and the fabric.

The host model counts the DirtyEvicts of each slice that wait for its answer, and fails the run when a slice has
more than 16 (Interface, Line states).

Outputs are checked in every cycle, not only with their valid. Each payload output must keep its value while its
valid is low, and the fields that a core reset clears must read 0 until the first message (Interface, Outputs
between messages). On APB, ``apb_prdata`` and ``apb_pslverr`` must be low outside the access phase that they belong
to. Half of the fresh lines of random traffic, and every line of the entry sweep, take random upper address bits, so
that every address bit of every slice is seen at both values.

Status: written, and every run passes against it on the RTL.

Bench runs
==========

The testbench has twelve runs, each named by its ``+test`` argument, all together under 40 seconds in the simulator.
A run passes when its last line is ``BENCH PASS``. Figures are printed as ``FIGURE name value``.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Run
     - Checks
     - Figures
   * - workload
     - Sustained fill and drain with lines spread by address, fills and drains overlapping. Gives the activity for
       power at full load
     - ``fill_lines_per_kcycle`` and ``drain_lines_per_kcycle`` (both at least 1000), ``cycles``
   * - idle
     - No open transaction, one snoop every eight cycles, every response checked. Gives the idle activity
     -
   * - conflict
     - Two transactions on one line, tag reuse on committed lines before write-back ends, a hot line. With one D2H data
       credit left and no more returned, six write pulls wait for the data lane when a GO_WritePull_Drop answers a line
       of the same slice; a new transaction on that line, taken 21 and then 9 cycles after the Drop, must commit
       (``+test=drop_behind_pulls`` alone). Two committed lines of every slice are snooped while their DirtyEvicts
       wait, and get GO_WritePull_Drop once the snoop data has left, so that each drop frees its entry at once. Then
       20 lines of each slice commit with every write pull held, and exactly 16 DirtyEvicts of each slice must wait
       for an answer (``+test=evict_limit``)
     - ``hot_line_abort_pct``
   * - capacity
     - Full tables, waiting on ``credit_pending``, capacity aborts, a single-slice stride, all lines in one row. An
       entry sweep in sixteen fills, each from a core reset, puts a one-line transaction of every tag into every entry
       of every slice with its GO_E 12 cycles late, so that a commit ahead of the GO_E shows. Two fills with
       complementary keys write each line twice and snoop every line of the full tables. Transactions of 40, 44, 46
       and 47 distinct lines in one slice that repeat their first lines up to 52 in all must commit, and 49 distinct
       lines, or 40 with 12 repeats and 9 more, must abort (``+test=capacity_repeats`` alone). Streams that load one
       slice's egress lanes: every line in slice 7 (8-line transactions on the 16 tags in turn), a third of the lines
       in slice 3, a third in slice 0, a quarter in slice 3, and half in slice 3 and in slice 7, the most that the
       Throughput rule allows a slice (16-line transactions), the host answering in 6 cycles, or in 4 (slice 7 alone,
       and the half streams once more), and D2H credits back after 2, lines taken and written back counted in two windows of 1,000 cycles
       (``+test=egress_rate`` alone). A lone line of a quiet slice (slices 2 and 3, and 6 with 4 and 5 busy) behind a
       stream on two other slices whose 2 request credits come back 16 cycles after use must send its RdOwnNoData
       within 400 cycles, and with 2 data credits a snoop's response and data beat from an Evicting line must leave
       within 400 cycles. Behind the same kind of stream, a transaction with one line in each of two quiet slices commits while
       the busy slices' DirtyEvicts queue, and each line's DirtyEvict must leave within 400 cycles of the completion,
       in every slice (``+test=lone_messages``). In a 4,000-cycle stream of consecutive lines with the host answering after
       113 to 120 cycles, every line committed in the first half must get its DirtyEvict, none after more than
       2,000 cycles (``+test=evict_order``). RdOwnNoData and DirtyEvicts of one slice that resume after a stall, with
       entries waiting on both sides of the last one chosen, must name the waiting entries in turn from the entry
       after it (``+test=pick_order``); the stalls come from a link that returns no request credits and from 16
       DirtyEvicts whose write pulls are held
     - ``single_slice_lines_per_kcycle``; egress streams at least 380 each way for slice 7 alone and 1,000 for the
       others; the lone waits (``lone_evict_wait_sliceN`` for each slice) and the longest wait for a DirtyEvict
   * - snoop_race
     - Snoops against fill, GO_E, vote, commit and write-back. GO_E withheld for one line while its partner line is
       snooped. Snoop on an Evicting line, a new use of that line (a conflict, since the entry is kept), then
       GO_WritePull with ``bogus``. In every slice, four snoops in a row fill the snoop queue: held through an abort
       and through a commit (the lines must then be free again), on four Committed lines, and four times on a single
       line, once while it is Owned and once while it is Committed. Every entry of every slice is snooped while it
       holds an Owned line, once under a tag and once under its complement: from a core reset each tag holds three
       entries of every slice with one GO_E held, four lines of each row are snooped at once with every snoop credit
       in hand, all four must get RspIHitSE and the transaction must abort, and the rows are filled again under the
       complement tags while the rows of the other tag parity stay open. Every entry of every slice also holds an
       Evicting line that is snooped twice while its write pull is held, in tables full of committed lines: the first
       snoop must take the data and the second must get RspIHitI. Each such entry must be kept, so new uses of those
       lines wait while the tables are full and conflict once one write pull in each slice has freed an entry, and
       every write pull then returns ``bogus`` data. With the request credits held back after the last RdOwnNoData,
       every entry of every slice is snooped twice in a row while it holds a Committed line (or one whose DirtyEvict
       waits for a credit): exactly one RspIFwdM with its data beat and one RspIHitI per line, and no DirtyEvict for
       a taken line afterwards. A snoop of an Evicting line (slices 3 and 0), or its
       GO_WritePull (slices 7 and 0), 50 cycles into 1,000 repeats of another line of the same slice must be answered
       with its data within 200 cycles, and the repeated line must then commit (``+test=read_behind_repeats``).
       In a stream with every second line in one slice (2, then 5) and the host answering every DirtyEvict 2 to 8
       cycles after it, six committed lines of that slice whose DirtyEvicts wait for an answer are snooped at random
       gaps, and each RspIFwdM and its data beat must leave within 200 cycles of the snoop. With 2 data credits back
       16 cycles after use, a snoop of an Evicting line of slice 0, 1 or 4, 1,500 cycles into a stream of slices 0
       and 1, must be answered with its data within 400 cycles (``+test=snoop_behind_pulls``)
     - The waits behind the repeats and behind the write pulls
   * - abort_race
     - Snoop abort mid-stream, then immediate tag reuse. Abort with GO_E delayed, then reallocation. Abort with lines
       in flight to far slices. Abort after the closing has passed. Ready vote in flight during an abort
     -
   * - reset_core
     - ``rst_n`` alone in mid-traffic, at its minimum length, at a random point, then an access in the first cycle
       after the release. Then LINES is read while ``rst_n`` alone clears the snapshot, at the minimum length and for 24
       cycles, with the read's registering ``pclk`` edge placed in steps of 0.02 ns within 0.14 ns of the snapshot
       registers' change and one ``clk`` cycle either side; each read must return the old value or 0
       (``+test=snapshot_reset`` alone). In the project's own simulator runs (``tb/tub_tb.f``, ``make ci-sim``)
       ``tub_snapshot_probe`` also reports the change times, and no non-zero read may be registered within 0.1 ns of
       a change, with at least one read inside that window. Zero-delay simulation cannot show a metastable mixture, so
       the check compares edge times. Sign-off's bench leaves the probe out, because it looks inside the design
     -
   * - reset_apb
     - ``presetn`` alone in mid-traffic, at its minimum length, then an access in the first cycle after the release
     -
   * - reset_both
     - Both resets together at their minimum lengths, from a random start state, in each cycle of the snapshot
       handshake
     -
   * - registers
     - APB map, ``pslverr``, CTRL.fabric_enable, counters read under full load through the snapshot
     -
   * - model_cases
     - The protocol models' counterexamples as directed sequences from ``tests/cases/``
     -
   * - random
     - Random mixed traffic (lines, snoops, delays, aborts) against the reference model, with ``+seed=N``
     -

The same runs are repeated on the synthesized and the final netlists by sign-off, and they must catch the mutants
that sign-off plants in the RTL.

Status: all twelve runs pass on the RTL in the simulator and in the sign-off bench check at both levels, and on the
final netlists (sign-off's gatesim) of both levels (run 32). In the slice's sign-off draws (runs
31 and 32) the bench catches 28 of 30 mutants over all modules and 17 of 20 in control logic, and in the top's (run 32) 28 of
30 and 19 of 20, against 26 and 14 needed; every survivor is of a kind listed below. Release 1.0's draws (run 17) gave
the first survivors in the table.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Survivor
     - Why the bench does not see it
   * - Top: the test clock generator's group 2 pulse, its phase constant changed
     - Group 2's pulse moves only along the chains, which the RTL ties low until stitching
   * - Top: the APB reset synchronizer's test-mode bypass stuck at 0
     - The same reset results, since the second stage is cleared whenever the reset input is low
   * - Top and slice: the control gate's hold count loaded with 10, or held open
     - The gate stays open longer, which changes power but no port
   * - Slice: the boundary gate's enable held open by ``|response_valid_q``
     - Power only, as above
   * - Slice: the shift clock input of the clock mux stuck high
     - Only a shift shows it, and the RTL has no chains
   * - Slice: the egress hop's DirtyEvict payload loaded whatever the valid
     - The hop upstream holds its last message, so the reload changes nothing
   * - Slice: the snoop responder's response queue's valid inverted
     - It feeds only the snoop gate's enable (the link merge takes its requests elsewhere), so power only

The entry sweeps of snoop_race reach every entry of every slice, with two gaps. With no request credits a slice
stages DirtyEvicts from its lowest entries, so entries 0 to 7 (1 to 8 in slice 5) are snooped only while their
DirtyEvict waits and the others only while Committed. Both states give RspIFwdM, so a mutant on one entry of one of
the two terms can survive. An Owned line snooped in its commit cycle is reached only by the offset sweep, on a few
entries, because the ports cannot place a snoop in that cycle.

A slice has at most 16 DirtyEvicts outstanding (Interface, Line states), so the Evicting sweep snoops its lines in
rounds, as their DirtyEvicts reach the host, and only the first round meets a full table. In that round the last snooped line gets no new use, because its write
pull frees the entry through which the other uses pass. That entry is checked only by the waiting uses and by its
``bogus`` write-back.

Protocol models
===============

The coherence protocol is model-checked in Murphi, at the smallest size at which requests collide. ``make model``
compiles and runs both models outside CI. A message that a state does not expect is an error in both models. They check
ownership (no line commits without ownership, no two owners), data (the host ends with the last committed value),
order and deadlock.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Model
     - Scope
     - Status
   * - message model
     - Two slices, two tags, two addresses, the host with a second agent that also takes lines, messages on channels
       with the link's GO-before-snoop order
     - written
   * - pipeline model
     - The table, vote, abort request and commit path, cycle by cycle, with all its tables and only the stalls and
       bypasses of Specification, Pipelines
     - written

What each model leaves out, what it found and what its writer had to decide are recorded in Protocol model. Each
counterexample becomes a directed case in ``tests/cases/`` for the run model_cases.

Scan shift simulation
=====================

A script of the project simulates the final netlist of the top, with the slices' final netlists inside, in shift mode.
It applies the mode-change procedure of Integration, Mode changes, shifts random data through every one of the 68 chains
with the four groups staggered, and compares each ``scan_out`` bit with the data shifted in, inverted as the scan map's
polarities say. It runs once from function mode (the first pulse must be group 0) and once after a capture
(``tclk_phase`` must name the group that pulses next). It also checks the scan map, so that every scan cell of the
netlist is in the map once, at the chain and position that the shift finds.

Status: the shift runs through all 68 chains of the top with the slices' netlists inside, and through the 8 chains of
the slice alone, with no wrong bit on the layout netlists of run 16, both before and after a capture: ``scan_en``
falls with every clock stopped, one ``clk`` pulse captures, ``scan_en`` rises again, and a fresh pattern is compared
once it has filled each chain. It counts wrong bits and phase errors after the capture apart. Of its two bad inputs,
a clock gate's test enable tied low in the slice fails both shifts, and the top's test clock counter clocked by
``tclk`` or ``clk`` fails only the shift after the capture (run 17), since the capture pulse advances the counter.

Four-state reset simulation
===========================

A short four-state simulation of the top starts with every flop and memory unknown, applies both resets at their
minimum lengths with the clocks running, and checks that no control output is unknown after the release:
``fab_req_ready``, ``fab_cpl_valid``, every ``lnk_d2h_*_valid``, ``lnk_h2d_req_credit_return``, ``apb_pready``,
``apb_pslverr`` and ``tclk_phase``. Data outputs may stay unknown while their valid is low.

Status: runs on the top RTL; no control output is unknown in 400 cycles after the release.

Equivalence
===========

CI proves the last netlist of its flow (the stitched slice, after global placement) and the synthesized top equal to
their RTL. Each proof goes through a copy of the netlist in which every inferred clock gate is turned back into a
reload multiplexer on its registers. The netlist is proved against the copy register by register, with each clock
gate taken as the enable of its registers, and the copy against the RTL with the synthesis hints. The direct proof
ended undecided with the inferred gates. Sign-off proves the final netlist equal to the synthesized one and to the
RTL, with each register's clock, edge and reset.

``make equiv-final`` runs the same two proofs on the routed netlists of both levels. There the copy also drops the
clock tree buffers behind each inferred gate.

Status: both CI proofs pass (run 17), and so do the proofs of the stitched top and of the routed netlists of both
levels, run by hand. The bad input, one inferred clock gate of the slice held open, is answered 'not equivalent'.
Sign-off's equiv and rtl checks pass at both levels (run 17).

Sign-off
========

The sign-off command is configured in ``signoff/`` for each level, ``tub_slice`` and ``tub``, with the specification's
limits. It checks the testbench on the RTL and the netlists, coverage and mutants, equivalence, clock-domain crossings
(each with its scheme: two-flop synchronizers for CTRL and STATUS, the four-phase snapshot handshake, and the snapshot
registers read only while stable), setup and hold in the func, shift and capture modes at the slow and fast corners
with extracted parasitics and 5% derates, port budgets and skew at the port registers, slew, capacitance and fanout,
placement, routing, antennas, the power grid, static IR drop, DRC and LVS. It also holds the throughput figures of the
run workload to their goals. The project writes no copy, wrapper or test of these checks.

CI runs the lock, design and bench checks on every landing, mutants from the first landing whose testbench passes,
coverage from RTL freeze on, and the flow through global placement with the early checks on what it placed.

Status: both levels pass a whole run on run 32's RTL and layouts (SIGNOFF PASS, run 32), the top with the newest bench.
CI runs the lock, design, bench, mutant and coverage checks and the early checks of both levels.

Project checks
==============

These scripts cover the targets that the sign-off command does not measure. Each one fails on a missing input or an
unparsed report, and each has been seen to fail once on a bad input before it is trusted. A miss is written in the
README's Status with its figure until it is fixed; none misses now (run 32).

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - Check
     - What it measures
     - Status
   * - flat timing
     - Setup at SS and hold at SS and FF over the whole hierarchy in function, shift and capture, from each level's
       final netlist and parasitics and the top's constraints of the mode, including every slice boundary path, and
       the core skew of 100 ps over the registers of both levels in function
     - passes (run 32): function setup +25.1 ps at SS, hold +6.3 ps at FF, skew 59.8 ps; shift +975.0 ps, +25.6 ps
       and +6.2 ps; capture +21.4 ps, +25.6 ps and +6.3 ps
   * - scan map
     - Every scan cell with its chain, position, polarity and placed location, against the final netlist (with the
       shift simulation above)
     - runs; passes at both levels
   * - shift IR drop
     - Static IR drop in shift mode, from the activity of random data in every chain at 1.25 times its peak, against
       each level's share in Specification, Budgets
     - passes (run 32): slice 0.060%, top 0.941%, sum 1.001% at 1.25 times
   * - function IR drop
     - Static IR drop in function from the workload's gate-level activity at SS at 1.25 times, each SRAM at 4 mW, the
       busiest slice alone from its supply pins and the top from its bumps, against each level's share and the sum
       against 3%
     - passes (run 32): slice 0.242%, top 1.712%, sum 1.954%; in run 19 the slice read 0.449% on the layouts of
       run 18, before the M5 straps over its SRAMs
   * - idle power
     - Standard-cell power of the run idle over that of the run workload, leakage included, at most 15% at SS and
       at TT
     - passes (run 32): 11.7% at SS, 7.6% at TT; 15.1% at SS in run 26, before the top's gates and the snoop decode
   * - SLVT share
     - SLVT cells over all cells of each level, at most 35%
     - passes (run 32): slice 1.1%, top 0.4%
   * - floorplan
     - Slice utilization (54%), channel and margin widths (at most 12 um), strip widths, keep-outs, pin sides, macro
       orientation, chains within their partition and group, routing layers (slice to M6, top to M7)
     - runs in CI; passes at both levels
