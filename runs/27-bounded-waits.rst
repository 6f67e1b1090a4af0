=======================================================================
Runs 27 to 29: bounded waits for every shared choice, and idle power
=======================================================================

Three fixed choices could hand a resource to one requester again and again. The link merge served slices with two or
more queued messages first, so a slice with one message waited for as long as two others kept a backlog, which they
do whenever the link returns credits slower than they ask. The line store's port took line writes first, and
repeated lines take no entry, so a stream of repeats held a snoop's line read for as long as it lasted. The eviction
picker took the lowest Committed entry, so with the host answering slowly a high entry could wait for its
DirtyEvict without end. The RdOwnNoData picker, the snoop queue, the key read port and the order of snoop and
write-back reads chose the same way. Run 26 had also left idle power at 15.1% of full load, over the 15% limit.

Cause and mend
==============

Each choice now has a bound (Specification, Egress lanes and SRAM port; Interface, Link credits, Line states and
Snoop responses):

- Link merge: a slice that has waited 31 cycles since its last grant in a lane counts as urgent, like one with two
  queued, and urgent slices and rows take turns.
- Line store port: after 32 cycles of line writes in a row with a read waiting, the commit sequencer returns no
  credits and raises ``credit_pending``, so the distributor stops the slice's lines without a capacity abort. Two
  free port cycles release the credits. A write-back read held back by a snoop read goes first at the next read
  unless a snoop still reads its entry. The ownership engine yields the key read port for a cycle after it has kept
  an eviction pick out.
- RdOwnNoData and DirtyEvict picks go round robin over the table (``rtl/tub_rotate_pick.sv``), and the snoop queue's
  reads and responses round robin over its four places.

The bench cases fail on the RTL of ``40135d2`` and pass on this run's (Verification, Bench runs):

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Case (``+test=``), cycles
     - bound
     - ``40135d2``
     - this run
   * - ``lone_messages``: RdOwnNoData of a quiet slice (2, 3, 6) behind a two-slice stream, 2 request credits
     - 400
     - 503 to 504, after the stream ended
     - 71
   * - ``lone_messages``: data beat of a snooped Evicting line, 2 data credits
     - 400
     - 530
     - 59 to 63
   * - ``read_behind_repeats``: snoop response and data, or a write pull's data, behind 1,000 repeats
     - 200
     - 962 to 966
     - 89 to 90
   * - ``evict_order``: longest wait from commit to DirtyEvict; lines of the first half without one
     - 2,000; 0
     - 3,763; 26
     - 383 to 402; 0

The egress streams keep their figures: 500 lines per 1,000 cycles each way with every line in slice 7, and 1,000
for a third, a quarter and half of the lines in one slice.

Idle power
==========

A power report by instance of run 26's idle activity at SS put 923 uW in the top's core clock tree and 444 uW in
the top's flops, mostly input, count, grant and credit registers that loaded in every cycle, and 60 uW in each
slice's snoop tree, which every snoop of the block opened in all eight slices. The mends cut only idle activity:

- The link merge decodes a snoop's slice before its transport register and raises the valid only at that slice, so
  the other seven keep their snoop clocks closed. A first try decoded it at each slice's input, which put a compare
  ahead of the snoop gate's enable and took the slice's flow slack to +5.3 ps (run 28 before the change).
- The link merge's request inputs, counts, ages and grant registers run on one gate per lane, its arrival and grant
  delay lines, link credit counts and host payload copies on gates; the distributor's credit inputs, launch ages,
  tag state and notices, and the coordinator's outcome register, likewise.

The project's idle-power check on run 29's layouts (and on run 28's, the same to the tenth) reads 11.7% at SS and
7.4% at TT:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - At SS, standard cells, mW
     - run 26 idle
     - run 29 idle
     - run 29 full load
   * - Clock network
     - 3.662
     - 2.769
     - 15.764
   * - Sequential
     - 1.328
     - 0.892
     - 15.494
   * - Combinational
     - 1.280
     - 1.192
     - 9.961
   * - Total, and against full load
     - 6.257 (15.1%)
     - 4.853 (11.7%)
     - 41.218

Full load moved from 41.378 to 41.218 mW, so the saving is idle's alone.

Layout
======

Run 27 laid out the first version and stopped in the top's fix stage: two long wires (the merge's snoop address to
a host copy, a slice's ``credit_pending`` to the distributor's new credit gate) kept 404 and 454 ps of slew against
320 after five ECO rounds, whose repair reported the limit unmet at their drivers. The fix stage now puts a buffer
halfway along such a wire. Run 28 laid out the RTL with the snoop decoded in the merge. Its slice sign-off failed
two checks: three unread inputs (``host_snp_addr[2:0]``, which the slice no longer decodes, now listed with their
reason in ``signoff/tub_slice.toml``) and hold at FF, -1.0 ps at ``egress_in_evict_addr[32]`` in shift and 0.0 ps at
the SRAM's write data, where the flow had read at least 3 ps. Run 29 repairs the slice's hold to 6 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure (flow, final stage)
     - tub_slice
     - run 26
     - tub
     - run 26
   * - Placed standard cells
     - 42,356
     - 41,107
     - 26,379
     - 26,192
   * - Standard-cell area (um2)
     - 6,919.3
     - 6,775.5
     - 3,827.0
     - 3,746.6
   * - Utilization after the scan swap, at placement, routed
     - 59.7%, 61.3%, 64.6%
     - 58.7%, 60.2%, 63.7%
     -
     -
   * - Flow's last setup and hold (ps)
     - +13.6, +6.1
     - +18.3, +3.0
     - +50.0, +3.6
     - +44.3, +3.2

The slice grows by 1,249 cells, mostly the two round-robin pickers (96 flops and a second search each) and the port
wait and held credits.

Sign-off and own checks
=======================

``make signoff SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`` on the tree of ``8afeccb``, with run 29's layouts already
built: ``SIGNOFF PASS tub_slice: 28 passed`` (setup +11.2 ps at SS, hold +3.7 ps at FF, 11.49 mW, mutants 90.0% and
85.0% in control logic, coverage 99.3% of lines and 99.4% of branches) and ``SIGNOFF PASS tub: 29 passed`` (setup +45.1 ps, hold +1.3 ps
at FF, 99.44 mW, mutants 86.7% and 90.0%, coverage 99.5% and 98.3%, IR drop 1.342%). The own checks, run beside them,
all pass::

   flat-timing PASS: func, setup 25.3 ps at SS, hold 3.6 ps at FF, core clock skew 52.5 ps at SS over 77056 registers
   idle-power PASS: idle standard-cell power is 11.7% of full load at SS (limit 15%, leakage included), 7.4% at TT
   function-ir PASS: ... tub_slice 0.258% (VDD, limit 0.4%), tub 1.656% (VDD, limit 2.0%); sum 1.913% (limit 3.0%)
   shift-ir PASS: ... tub_slice 0.048% (VDD, limit 0.4%), tub 0.919% (VDD, limit 2.0%); sum 0.967% (limit 3.0%)
   slvt-share PASS tub_slice: 597 SLVT of 42356 standard cells (1.4%, limit 35%)

Scan shift and the scan map passed at both levels, the reset X run passed, and the equivalence proofs of the routed
netlists were EQUIVALENT. The function IR drop at the top rose from 1.384% (run 26) to 1.656%, still under its 2.0%.
A clean clone of ``58067c0`` with an empty HOME ran ``.ci/run`` to its end with no failure in 67 minutes, beside the
top's sign-off run.

What failed or went unchecked
=============================

- The mutant draw of the sign-off run left a new survivor in the slice: bit 30 of the eviction picker's mask of
  entries above the last pick stuck at 1. A single 48-line transaction cannot show it, since entry 30 is then chosen
  before any entry above it. The case ``+test=pick_order`` (capacity run, ``58067c0``) makes entries wait on both
  sides of the last one chosen and fails with that mutant in either picker; it was added after the sign-off run, so
  the signed-off bench does not hold it. CI's draw on ``58067c0`` left a survivor in the top's new ages (the evict
  lane's waiting bit of slice 3 stuck at 0 in the age's clear), which no case covers yet: the lone-message case
  loads only the own and data lanes.
- Run 28's top was not signed off; run 28's slice sign-off failed as described above.
- ``make handoff`` was not run on run 29's layouts; Integration's clock tables still give run 26.
