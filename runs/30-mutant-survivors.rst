=====================================================
Run 30: bench cases for run 29's mutant survivors
=====================================================

Run 29's draws left four mutants that the bench did not catch and that are not of a kind the bench cannot see at the
ports. Sign-off plants each mutant in one instance, and the bench had three blind spots:

- The snoop sweeps over every entry ran in slice 0 only, so bit 7 of ``entry_committed & ~entry_snooped`` stuck at
  1 in slice 5's ``forward_free_hit`` (a snoop of entry 7 taken as a free Committed line in any state) survived the
  top's draw. The slice's draw plants in slice 0 and was caught.
- No case loaded the link merge's evict lane with a lone message, so the evict lane's waiting bit of slice 3 stuck at
  0 in the age's clear (the DirtyEvict never urgent) survived the top's control draw.
- Nothing counted a slice's outstanding DirtyEvicts, so ``'!drop_now[s]'`` stuck at 1 in slice 5's ``pull_push``
  (a drop that frees its entry at once is also queued, and its discard frees and counts the entry again) survived.
  Each such drop leaves the slice's count one low, so it lets 17 and then 18 DirtyEvicts out.

The fourth, the slice's response queue's valid inverted (``u_snoop_responder.u_rsp_queue.head_valid``), feeds only
the snoop gate's enable, so it changes power alone; it is listed with the other power-only survivors in
Verification, Bench runs. The pick-order survivor of run 29 (bit 30 of the eviction picker's mask) was answered by
``+test=pick_order`` after that run.

Cases
=====

The RTL and the layouts are run 29's; only the bench changed (``b784f0b``). Each case passes on the RTL and fails with
its mutant applied by hand (a force on the slice-5 instance for the two slice mutants, an edit of the link merge's
line for the third):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Case (``+test=``)
     - RTL
     - with the mutant
   * - ``snoop_race``: Owned, Evicting and Committed sweeps over all 384 entries
     - passes; 384 entries each, 768 snoops of Owned lines
     - slice 5 entry 7: ``tag 9 completed committed, expected conflict abort`` and a hang; likewise slice 3 entry 13
       and slice 0 entry 40
   * - ``lone_messages``: DirtyEvict of a quiet slice's committed line behind a two-slice stream, 2 request credits,
       bound 400 cycles
     - 41 to 91 cycles over the eight slices
     - slice 3: 412 cycles, after the stream ended
   * - ``evict_limit``: two drops in every slice, then 20 committed lines a slice with write pulls held
     - 16 DirtyEvicts outstanding in every slice
     - slice 5: ``17 DirtyEvicts of slice 5 wait for an answer, more than 16``, then 18

snoop_race grew from 21,262 to 39,934 cycles, and the bench's twelve runs stay under the 40 seconds of sign-off's
bench: about 22 s together in Verilator on the RTL (20.5 s with the lone-evict and evict-limit cases, and
snoop_race 1.2 s to 3.2 s), run by run on a shared machine.

Sign-off
========

``make signoff SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`` on the tree of ``b784f0b`` reused run 29's layouts, whose
inputs had not changed, and ran the whole sign-off of the slice and then of the top, with the project's checks beside.

The slice passes: ``SIGNOFF PASS tub_slice: 28 passed``, with every figure of the layout as in run 29 (setup
+11.2 ps, hold +3.7 ps, 11.49 mW). Its draws catch 28 of 30 mutants (93.3%, 90.0% in run 29) and 17 of 20 in control
logic (85.0%); the pick-order survivor of run 29 is now caught, and the five survivors are all of listed kinds (the
response queue's valid, the clock mux's shift input, the control gate's hold count, the egress hop's evict payload
reload, the boundary gate's enable). Coverage 99.3% of lines and 99.4% of branches.

CI on a clean clone of ``b784f0b`` with an empty HOME ran ``.ci/run`` to its end with rc 0 in 86 minutes, beside this
run. Its top draw, the same draw as a whole run's, caught 28 of 30 mutants and 19 of 20 in control logic (86.7% and
90.0% in run 29). The three survivors are the test clock's group 2 phase constant, the APB reset synchronizer's test
bypass and slice 3's control gate hold count, all listed in Verification, Bench runs.

The top's whole run was not finished when this work ended, about 90 minutes in, and was stopped. By then it had
passed 22 checks (among them bench, timing in every mode and corner, clocks, power, routing, grid and LVS, all on
run 29's layouts), while gatesim, coverage, mutants, IR and DRC were still running, so it gave no verdict. The top's
sign-off of record stays run 29's (``SIGNOFF PASS tub: 29 passed``) on the same layouts, whose bench lacked this
run's cases; the new cases were not simulated on the top's final netlist.

The project's checks beside the run passed, except idle power: its full-load power session at TT was stopped by the
machine running out of memory with CI, the slice's sign-off and the four power sessions at once, and the check failed
as it must. ``make idle-power`` run again on its own (beside the top's sign-off) then passed: 11.7% at SS and 7.4% at TT, as in run 29. Flat timing read
+25.3 ps setup and +3.6 ps hold with 52.5 ps of skew, function IR 1.913% and shift IR 0.967% (sums of both levels),
scan shift, scan map, reset X and SLVT share passing, and the four equivalence proofs of the routed netlists
EQUIVALENT, all on run 29's layouts.

What was not checked
====================

- The Committed and the Evicting-before-its-DirtyEvict states split the entries between them (entries 0 to 7 are
  snooped only while their DirtyEvict waits), so a mutant on one entry of one of the two terms can still survive.
- An Owned line snooped in its commit cycle is reached only by the offset sweep, on a few entries.
- The commit sequencer's mutant was shown failing in the project's simulator; in Verilator an RTL assertion stops the
  run first, and a build without assertions, as sign-off plants them, was not made by hand. Sign-off's own draw is
  the check that counts.
