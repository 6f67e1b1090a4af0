=============
Specification
=============

Sonorant-TUB is the coherent transactional-update buffer of the accelerator. It takes multi-line atomic updates from
the fabric, gains exclusive ownership of every line over the CXL.cache link, keeps the new data in the slice that the
line's address selects, and commits the whole update in one cycle once every line is owned. A host snoop that reaches
an owned line before the commit aborts the update. After the commit the lines are written back to the host, one per
cycle. The block is built in ASAP7 for 850 MHz (1.176 ns) at SS, 0.63 V, 100 C.

What is seen at the ports and registers is given in Interface.

Levels and units
================

One slice is hardened and placed eight times in the top. The sign-off levels are ``tub_slice`` and ``tub``.

.. list-table::
   :header-rows: 1
   :widths: 14 24 46 16

   * - Level
     - Module
     - Contents
     - Cells: planned, synthesized, placed
   * - tub_slice
     - ``tub_slice``, eight instances ``u_slice0`` to ``u_slice7``
     - Write-set table, two SRAMs, ownership-request engine, snoop responder, commit sequencer, stream and egress hops
     - 24,000; 30,398; 38,141
   * - tub
     - ``tub``
     - Request distributor, link merge, coordinator, registers, test clock generator, reset synchronizers
     - 14,000; 16,430; 25,524

Address bits 8:6 select the slice and bit 8 the row: slices 0 to 3 form the south row from west to east, slices 4 to 7
the north row. A line address is bits 45:6 (40 bits) and the table key is bits 45:9 (37 bits), because bits 8:6 are
implied by the slice.

The sizing parameter ``TABLE_ENTRIES`` (package ``tub_pkg``) is 48. The plan allowed 48 to 64, to be set after the
first synthesis so as to bring the slice nearest 24,000 cells, and 48 was nearest (run 01). The block therefore holds
384 lines in flight. The SRAMs stay 64 words deep, and the upper 16 words of each slice are unused. The interface
figures that name 48 entries follow this parameter.

Placed cells by kind
--------------------

The plan estimated about 206,000 cells (8 x 24,000 + 14,000). Synthesis gives 8 x 34,200 + 17,810 = 291,410 cells,
and the final layouts 8 x 42,207 + 27,174 = 364,830 placed standard cells, taps, row ends and fill left out. The figures
below are from ``make cell-census`` on the final databases of run 32 (the slice's as in run 31), which also checks each
class against every stage's report. Release 1.1 (run 23) is given beside them. The slice's larger egress stagings and
round-robin pickers (1,529 more flops) and their multiplexers account for most of its growth.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 12 12 18

   * - Kind
     - tub_slice
     - release 1.1
     - tub
     - release 1.1
     - Added by
   * - Logic from synthesis
     - 23,534
     - 21,551
     - 12,650
     - 11,532
     - synthesis (the layout removes or rebuilds a few)
   * - Scan flops, and flops outside the chains
     - 9,051 and 0
     - 7,522 and 0
     - 4,701 and 6
     - 4,500 and 6
     - synthesis, then the scan swap
   * - Clock gates
     - 1,214
     - 972
     - 249
     - 195
     - synthesis, from the enables, and the RTL's gates
   * - Clock tree buffers
     - 1,501
     - 1,190
     - 602
     - 551
     - clock tree
   * - Port buffers
     - 2,628
     - 2,633
     - 1,456
     - 1,476
     - clock tree stage, one at each port
   * - Scan enable and scan-out buffers
     - 343
     - 287
     - 151
     - 154
     - scan stitch
   * - Tie cells
     - 20
     - 20
     - 119
     - 119
     - global placement
   * - Design repair buffers (slew, capacitance, long wires)
     - 13
     - 8
     - 240
     - 279
     - placement, routing and the top's last fixes
   * - Setup repair cells
     - 2,829
     - 2,716
     - 3,989
     - 4,292
     - global placement and later
   * - Hold cells
     - 1,074
     - 1,242
     - 3,011
     - 2,420
     - clock tree stage and ECO
   * - Total
     - 42,207
     - 38,141
     - 27,174
     - 25,524
     -
   * - Standard-cell area (um2)
     - 6,857.1
     - 5,909.7
     - 3,711.5
     - 3,496.9
     -

Three causes had made release 1.0's layouts large, and each was removed in the flow (run 23):

* Hold was padded on estimates at every stage. The router's hold repair aims some 5 ps past its margin and pads every
  end that meets it narrowly, and it ran after the clock tree, again on global routes and again in the ECO. Hold is now
  repaired after the tree and then on extracted wires in an ECO stage of each level, both times only at ends that miss
  the margin and up to the margin itself (now 6 ps in the slice and 3 ps in the top). Setup repair on global routes adds
  no hold cells, since hold read there differed from the extracted wires' by up to 90 ps at the top. The margin is the
  flow's difference from sign-off: sign-off read hold 0.8 ps worse than the flow in the slice and 2.3 ps better in the
  top on release 1.0, and 0.5 ps worse in the slice and 1.5 ps worse in the top on these layouts. On run 31's layouts it
  read the top's hold up to 9.8 ps worse than the flow, so the top's last fix stage repairs hold once more on its
  extracted wires, up to 12 ps, at the ends under that (114 cells at 129 ends, run 32).
* Scan chains were stitched by location before the tree, so neighbours often hung on different clock leaves. They are
  now stitched again by clock leaf after the tree, each chain keeping its flops and both ends: leaf changes along a
  chain fell from 217 to 714 to 48 to 198, and hold cells on scan hops from 1,553 to 88 in the slice and from 1,540 to
  37 in the top.
* At the top, the router's own crosstalk cures buffered 6,057 nets into and over the slices, a rule that no limit and
  no sign-off check asks for. They are turned off. The unused egress inputs of slices 0 and 4 now share one tie cell
  per run of 16 neighbouring pins, and the tie nets are kept from repair, which had split them again.

The top's largest class is now the setup repair cells (3,989), mostly buffers that timing-driven placement and the
repairs put on the long nets between the distributor, the slices and the link merge. Its hold cells lie mostly on the
paths from its input ports (1,764 of 3,011, run 32). The flow repairs the fabric and link inputs against an earliest arrival
40 ps ahead of the budget's: flat timing counts those budgets from the mean clock arrival over the registers of both
levels, about 33 ps ahead of the top's own mean, and the top's repair without that margin left 20 link inputs 9.5 ps
short there (run 15). It repairs the scan inputs of the chains on ``tclk_g1`` to ``tclk_g3`` 90 ps ahead, since in
shift those groups' trees reach their slices after ``tclk_g0``'s mean, at which the tester drives the inputs (run 26).

The slice stands 4,356 cells over the 38,000 that run 23 aimed at, because its egress lanes now stage eight own and
eight evict messages and six data messages and its pickers go round robin (1,529 more flops, with their multiplexers, clock tree and port-side
repair). Its remaining hold cells serve mostly the SRAMs' inputs (754, the macro asks for about 50 ps of hold at
every corner). The write data has over 600 ps of setup slack at the SRAM, but its address and chip enable have only
16 to 36 ps, so the macro's clock cannot be moved earlier to take the hold. The setup repair cells (2,798) come from
timing-driven placement on the paths that meet the slice's port budgets, and every port keeps its buffer (2,638),
which sign-off asks for. Neither the function nor the chains are padded or cut to change these counts.

Slice units
-----------

.. list-table::
   :header-rows: 1
   :widths: 26 28 46

   * - Unit
     - Module
     - Function
   * - Write-set table
     - ``tub_write_set_table``
     - ``TABLE_ENTRIES`` entries in flops, each with a key (37 bits), a tag (4 bits) and a state (3 bits). Two 64-way
       compares run every cycle, one for the snoop address and one for the incoming line
   * - Data store
     - ``tub_data_store``
     - Two ``fakeram7_64x256`` macros behind ``tub_sram`` (``u_data_store/u_sram_low/u_macro`` and
       ``u_data_store/u_sram_high/u_macro``). Entry ``i`` keeps its line at word ``i``, low half in one macro and high
       half in the other
   * - Ownership-request engine
     - ``tub_ownership_engine``
     - Queues RdOwnNoData for each new entry and applies GO_E
   * - Snoop responder
     - ``tub_snoop_responder``
     - Snoop address register, compare to the hit vector register, response, hold queue and abort request
   * - Commit sequencer
     - ``tub_commit_sequencer``
     - Per-tag closing, voting and abort state, outcome, DirtyEvict and write-back data. At most 16 DirtyEvicts
       outstanding, matching its 16-deep write-pull queue
   * - Stream hop
     - ``tub_stream_hop``
     - The slice's stream register, passed east
   * - Egress hop
     - ``tub_egress_hop``
     - The slice's four egress lane registers, passed east, with the granted slot filled

Top units
---------

.. list-table::
   :header-rows: 1
   :widths: 22 24 54

   * - Unit
     - Instance
     - Function
   * - Request distributor
     - ``u_distributor``
     - Fabric input buffer, open tags, free-entry count per slice, launch into the row streams, capacity abort
   * - Link merge
     - ``u_link_merge``
     - Host messages to the slices, egress grants, D2H channels and their credits, snoop credit return
   * - Coordinator
     - ``u_coordinator``
     - Votes and abort requests for 16 tags, decisions, outcomes, completions
   * - Registers
     - ``u_registers``
     - APB registers on ``pclk``, event counters and snapshot on ``clk``
   * - Test clock generator
     - ``u_test_clock``
     - Four group clocks from ``tclk``

Technology cells stay behind wrappers: ``tub_sram``, ``tub_clock_gate``, ``tub_clock_mux``, ``tub_sync`` and
``tub_reset_sync``. Each module has its own file of the same name in ``rtl/``.

Protocol
========

The block uses a subset of CXL.cache, with the local encodings of Interface, Encodings. RdOwnNoData takes a line
exclusive without data, since every update writes whole lines. Committed lines go back with DirtyEvict and the data
after GO_WritePull. The rules below are the ones that the slices and the coordinator apply. Their effect at the ports is
stated in Interface, Requests that meet.

Per-tag state in each slice
---------------------------

Each slice keeps, for each of the 16 tags, these bits:

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Bit
     - Set by
     - Cleared by
   * - ``closed``
     - The closing of the tag, when ``aborted`` is 0
     - Any outcome of the tag
   * - ``aborted``
     - An abort outcome that arrives before the closing of the tag (a closing in the same cycle counts as arrived)
     - The closing of the tag, which then leaves ``closed`` at 0
   * - ``voted``
     - The ready vote of the tag being raised
     - Any outcome of the tag
   * - abort request (snoop, conflict)
     - A snoop hit on an Owned entry, or a conflicting line
     - Any outcome of the tag

The ready vote ``vote_ready[t]`` is a registered level, equal to ``closed[t]`` with no Pending entry of ``t`` and no
abort request for ``t``. It is masked in the same cycle in which an abort request is raised. ``voted[t]`` keeps the fact
that a ready vote may have reached the coordinator, so that a snoop that arrives after an abort request has lowered the
vote is still held and not answered at once. Without it, a second snoop to another Owned line of the same tag would be
answered RspIHitSE while a commit decided on the earlier vote is on its way.

Lines
-----

A line of tag ``t`` that reaches its destination slice is handled in this order:

#. ``aborted[t]`` set: the line is dropped and its credit returned.
#. Hit on a Pending or Owned entry of tag ``t``: the data is overwritten, no request, credit returned.
#. Hit on any other entry (another tag in any state, or Committed, Evicting or Orphaned of any tag): conflict abort
   request for ``t``, line dropped, credit returned.
#. Miss: a free entry becomes Pending with the key and tag, the data is written, and RdOwnNoData is queued.

Outcomes and host responses
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - Event
     - From state
     - Result
   * - Commit of ``t``
     - Owned
     - Committed, DirtyEvict queued. A Pending entry of ``t`` at commit is an error, caught by an assertion
   * - Abort of ``t``
     - Owned
     - Free
   * - Abort of ``t``
     - Pending
     - Orphaned. The entry keeps its ``cqid`` and credit. Free if its request was not yet queued
   * - GO_E
     - Pending
     - Owned
   * - GO_E
     - Orphaned
     - Free
   * - DirtyEvict leaves the slice
     - Committed
     - Evicting
   * - GO_WritePull
     - Evicting
     - Data read and sent with the GO_WritePull's UQID, ``bogus`` set if the entry is marked snooped. Free once read
   * - GO_WritePull_Drop
     - Evicting
     - Free

Commit and abort act on Pending and Owned entries alone. A DirtyEvict that enters the egress register in the same
cycle as a snoop hit on its line counts as sent first, so the snoop is answered as on an Evicting entry. An Evicting
entry that has received its GO_WritePull answers later snoops with RspIHitI.

Snoops
------

The snoop response table is given in Interface, Snoop responses. The snoop is decided from the entry's state in the
cycle after the compare, so a host response that reached the slice in the same cycle as the snoop has already been
applied. A snoop on an Owned entry whose slice has ``voted[t]`` set is held in the slice's snoop queue (four places,
one for each snoop credit) and raises the snoop abort request. When ``t``'s outcome arrives the held snoops are decided
again, in arrival order. After a commit the line is Committed, so the snoop gets RspIFwdM with data and the entry is
freed without write-back. After an abort it gets RspIHitSE. RspIFwdM data goes on the data lane with ``qid`` equal to
the snoop's UQID and ``bogus`` low.

Coordinator
-----------

The coordinator commits tag ``t`` when all eight ``vote_ready[t]`` are high in its input register and no abort request
for ``t`` is seen in that cycle. It aborts ``t`` on any abort request, from a slice (snoop, conflict) or from the
distributor (capacity), with the status of the first of snoop, conflict and capacity present. After the decision it
ignores votes and abort requests for ``t`` until it has sent ``t``'s completion. It sends the completion only when

* the outcome has been applied in every slice and the slices' cleared vote levels have reached its input register
  (cycle 7 of the timeline below, five cycles after the decision), and
* the distributor has reported the transaction's last line as taken.

The first condition keeps a ready vote that was in flight during an abort from counting for the next use of the tag.

Credits and capacity
--------------------

Each slice reports ``credit_count`` (entries freed plus lines dropped, merged or conflicted in that cycle) and
``credit_pending`` (an entry in Committed, Evicting or Orphaned state). The distributor keeps a free-entry count per
slice, reset to ``TABLE_ENTRIES``, takes one for each line it launches and adds ``credit_count``. A line whose slice
count is zero waits while that slice's ``credit_pending`` is high, and is otherwise dropped (taken from the fabric)
with a capacity abort request for its tag. Lines that the distributor drops take no credit. ``credit_count`` passes
the slice's output register and the distributor's input register, so a freed entry is counted within 4 cycles, the
bound used in Interface, Full table. Because ``credit_pending`` entries free with host answers alone, the wait cannot
deadlock.

A launched line that merges with an earlier line of its transaction, conflicts or is dropped in its slice gives its
credit back 9 to 12 cycles after the launch, depending on the slice's column. Until then a zero count may be short by
that line, so the distributor also holds a line whose count is zero for 11 cycles after each launch to its slice
(a 4-bit count per slice). Without the hold, a transaction of 40 lines in one slice that repeats 12 of them back to
back ends in a capacity abort although the slice never has fewer than 8 free entries.

Protocol models
---------------

The rules above are model-checked in Murphi: a message model (two slices, two
transactions, two addresses, the host with one other agent that also takes lines) and a pipeline model of the table,
vote, abort request and commit path, cycle by cycle. Their scope, what they leave out and the cases they turned into
tests are given in Protocol model.

Pipelines
=========

Every slice port but ``rst_n`` is registered inside the slice, so each boundary costs one register and the slice's
share of a boundary path is set by Budgets. Cycle numbers below count rising edges of ``clk``, and "cycle n" is the
cycle in which a register holds the value.

Stream
------

The fabric delivers one line per cycle. The distributor takes it into a two-place input buffer, so that
``fab_req_ready`` can come from a register, and launches it into the stream register of the row that holds its slice.
Each slice registers the stream at its west edge, keeps the line if it is the destination, and passes the same
register to its east neighbour.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Register
   * - 0
     - Line taken at the fabric port
   * - 1
     - Distributor input buffer
   * - 2
     - Launch register of the row
   * - 3 to 6
     - Stream register of the slice at position 0 to 3 of the row (slice 0 to 3, or 4 to 7)

A line that the distributor launches without waiting reaches its slice in cycle 3 to 6, inside the bound of 8 cycles in
Interface, Requests that meet. The closing of a transaction rides in the same slot as its last line (``close`` high). In
the same cycle a close-only slot (``valid`` low, ``close`` high, same tag) enters the other row, so every slice sees the
closing after every line of that transaction in its row. If the distributor drops the last line, both rows get
close-only slots.

Table pipeline
--------------

A destination line is decided in the cycle it sits in the slice's stream register (L0) and applied in the next (L1).

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Stage
     - Work
   * - L0
     - Key compare against every entry that is not Free, ``aborted`` check, decision registered
   * - L1
     - Table write (allocation, or no change), SRAM write of the line, RdOwnNoData queued, credit returned

Because an allocation reaches the table only at the end of L1, a line in L0 is also compared with a line that allocates
in L1, and a match counts as a hit on that line's Pending entry. This is the table's one bypass. The decision uses the
state seen in L0. If that entry is freed at the end of L0, the line still counts as a conflict, which the free order of
Interface, Entry freeing and a new line allows.

SRAM port
---------

A slice's two macros share one address and one single port, so a slice makes one line access per cycle. Priority is
line write, then snoop read, then write-back read. Reads are registered in the macro and land in the slice's read data
register the cycle after, from which the data lane is filled.

Each of these choices has a bound, so that no access waits for as long as the others keep coming:

* When a snoop read issues while a write-back read waits, the write-back read goes first at the next read, unless a
  snoop still reads its own entry. Reads of snoops and write-back reads therefore take turns.
* Repeated lines and lines of an aborted transaction take the port but no entry, so a stream of them would hold a
  read back without end. After 32 cycles of line writes in a row with a read waiting (``PORT_WAIT``), the commit
  sequencer returns no credits to the distributor and raises ``credit_pending``. The distributor then runs out of
  credits for that slice after at most 48 more lines and holds its next line without a capacity abort. The credits
  go back after two free port cycles, enough for a snoop read and a write-back read, or once no read waits.
* The ownership engine and the eviction picker share the table's key read port. The ownership engine has it first,
  but gives it up for one cycle after it has kept an eviction pick out.
* RdOwnNoData and DirtyEvict picks go round robin over the table, from the entry after the last one picked. A
  Committed entry is therefore picked after at most 47 other picks. The snoop queue serves its line reads and its
  responses round robin over its four places as well.

Snoop path
----------

The snoop path is the block's tightest loop. From the registered address through the 48-entry compare to the
registered hit vector is one cycle, spread around the two macros. The snoop address register and the hit vector
register sit near the middle of the slice.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Work
   * - S0
     - Snoop address register (slice input). Compare with every entry that is not Free
   * - S1
     - Hit vector register (64 bits). The hit entry's state and ``voted`` bit select the response
   * - S2
     - Abort request register (``vote_abort_snoop``) and response queued, or snoop held. The abort leaves the slice

The snoop path has a clock gate of its own that opens on an arriving snoop and stays open while a snoop is in flight
in the slice (Clock selection and gating), since snoops arrive when the block is idle.

Host messages
-------------

The link merge takes snoops and H2D responses into its input registers and sends them to all eight slices through one
transport register, so every slice gets each message in the same cycle: port cycle 0, merge input register cycle 1,
transport register cycle 2, slice input register cycle 3, table updated for cycle 4. A snoop's valid goes only to the slice that its
address selects, because no other slice can hold the line, so the other seven keep their snoop clocks closed. The transport register is built
as four equal copies loaded from the same input register, one for the two slices of each column, so that each copy
lies at its column and no wire from it to a slice crosses more than one column. A response and a snoop that reach
a slice in the same cycle are applied response first. The latency is well inside the bound of 8 cycles in Interface,
Requests that meet.

Vote, decision and outcome
--------------------------

Votes and abort requests go from each slice straight to the coordinator in the middle of the center channel. The
outcome goes back to all eight slices through the same number of register stages, so all slices commit or abort in
the same cycle. The requirement is at most six cycles from the last vote to the commit.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Cycle
     - Register
     - Event
   * - 0
     - Slice vote register
     - The last ready vote (or an abort request) leaves its slice
   * - 1
     - Coordinator input register
     - Votes of all slices seen
   * - 2
     - Coordinator decision register
     - Commit or abort decided
   * - 3
     - Transport register
     - Outcome on its way to both rows
   * - 4
     - Slice outcome input register
     - Outcome pulse in every slice
   * - 5
     - Table
     - Entries Committed (or Free and Orphaned). ``closed``, ``voted`` and abort requests cleared. Held snoops
       decided
   * - 6
     - Slice vote register
     - Cleared levels leave the slices
   * - 7
     - Coordinator input register
     - Cleared levels seen. The completion may be registered
   * - 8
     - ``fab_cpl_valid``
     - Earliest completion at the port

The commit lands in cycle 5, one cycle inside the limit of six. A snoop that raises an abort in S2 is that
timeline's cycle 0, so a held snoop is decided in cycle 5 and its response queued in cycle 6.

Egress
------

Egress flows from west to east, like the stream. Each row's egress chain has four lanes, one register of each per
slice:

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Lane
     - Message
     - Width
   * - own
     - RdOwnNoData
     - 53 bits (valid, address 40, ``cqid`` 12)
   * - evict
     - DirtyEvict
     - 53 bits (valid, address 40, ``cqid`` 12)
   * - data
     - line data
     - 526 bits (valid, ``qid`` 12, ``bogus``, data 512)
   * - rsp
     - snoop response
     - 16 bits (valid, opcode 3, ``uqid`` 12)

The chain never stalls. A slice pulses ``request_X`` once for each message that is ready in lane ``X``. The link merge
counts requests per slice and lane and grants each at most once. A grant names a slot of the chain. When the slice's
grant input register is set in cycle ``g``, the slice fills its own egress register of that lane in cycle ``g+1``, and
the slot then moves east one slice per cycle to the merge. The merge issues each grant so that the slot is empty where
it is filled (no slice to the west was granted it) and so that it arrives in a cycle that the merge has reserved for
it. It grants only with a D2H credit reserved for the message and with room on the link in the arrival cycle, so every
granted message leaves on arrival and the merge needs no buffer. In each lane, a slice with two or more waiting
messages (counting a request still in the merge's input register) goes ahead of the other slices of its row, and its
row ahead of the other row on the shared D2H slots. A slice counts as urgent in the same way once it has waited 31
cycles (``URGENT_AGE``) since its last grant in the lane, so a lone message is not held behind the backlog of busier
slices for as long as credits come slower than they ask. Grants go round-robin among equals.

The bound on a message's wait follows from these rules, with a credit of the channel in hand in every cycle. The
request reaches the merge's input register one cycle after the slice's pulse, and 31 cycles later the slice is urgent.
Its row's lane then serves at most three other urgent slices before it, so the message needs at most four grants of
that lane. The four request lanes share the two D2H request slots round-robin, so each gets a grant at least every
fourth cycle (every second with two credits in hand), and the two rows of the data or response lane alternate, so each
row gets one at least every second cycle. The grant therefore comes at most 1 + 31 + 15 = 47 cycles after the pulse
for a RdOwnNoData or DirtyEvict and 1 + 31 + 7 = 39 cycles for a data beat or snoop response. A granted message leaves
the block seven cycles after its grant (the grant register, five cycles to the east end of the chain and the link's
output register), so it leaves at most 54 or 46 cycles after its pulse. A slice's next message in the same lane is
counted from the grant of the one before it, since that grant clears the slice's age.

A slice frees a staging place only when the grant for its message arrives, up to about ten cycles after the request
in column 3, and later when the D2H channels are busy. The own and evict lanes therefore stage eight messages and the data lane six (its places hold
512 bits each), which lets one slice send one message of each kind every other cycle, the most a slice needs when it
takes half of a full-rate stream. Five data places would just cover that round trip; the sixth covers a grant that
the row's lane gives another slice first, which at half of the lines in column 3 otherwise cost the slice a port
cycle now and then (998 lines per 1,000 cycles in slice 3, 991 in slice 7). With plain round robin a slice that takes a third of the lines would fall behind,
because its places would stay tied up while the other slices are served.

A message that is withdrawn after its request (a DirtyEvict whose line a snoop has taken) leaves its
granted slot empty, and the merge returns the reserved credit.

Link merge
----------

The merge fills the two D2H request slots from any of the four request lanes (own and evict of both rows), so one row
alone can use both slots. D2H data takes one line per cycle from either row's data lane, and the D2H response one
message per cycle from either row's response lane. Each committed line needs two requests and two H2D responses, which
is why those channels carry two messages per cycle. The merge returns a snoop credit on
``lnk_h2d_req_credit_return`` in the cycle in which a snoop response leaves on the link.

Clocking
========

.. list-table::
   :header-rows: 1
   :widths: 20 22 14 44

   * - Clock
     - Source
     - Period
     - Domain
   * - ``clk``
     - port
     - 1.176 ns
     - Core: all slices and most of the top
   * - ``pclk``
     - port
     - 10 ns
     - APB registers, asynchronous to ``clk``
   * - ``tclk``
     - port
     - 2.5 ns
     - Test clock generator only
   * - ``tclk_g0`` to ``tclk_g3``
     - generated in the top from ``tclk``
     - 10 ns
     - Scan shift groups, rising edges at 0, 2.5, 5 and 7.5 ns
   * - ``scan_clk``
     - slice port, from its group's ``tclk_gN``
     - 10 ns
     - The slice's shift clock

Test clock generator
--------------------

``tub_test_clock`` holds a two-bit counter on ``tclk`` and four clock gates (``tub_clock_gate``) on ``tclk``. Gate ``g``
is enabled while ``test_mode`` is high and the counter equals ``g``, so each group clock is one ``tclk`` high phase
(1.25 ns) every fourth ``tclk`` period. The groups' rising edges are exactly one ``tclk`` period apart at every corner,
because every group clock is ``tclk`` itself behind one gate. All four park low whenever ``tclk`` is stopped low.

The counter is cleared asynchronously while ``test_mode`` is low. ``tclk`` is normally stopped in function mode, so a
synchronous clear would leave the counter wherever the last shift left it. With the clear, the first rising edge of
``tclk`` after ``test_mode`` rises carries the ``tclk_g0`` pulse, then ``g1``, ``g2``, ``g3`` and ``g0`` again. The
counter keeps its value while ``tclk`` stops in test mode (for a capture), and ``tclk_phase`` shows it as the group
whose pulse comes at the next rising edge of ``tclk``. The counter flops stay out of the scan chains. The gates' test
enables are tied low.

Clock selection and gating
--------------------------

Each slice selects ``scan_clk`` when ``test_mode`` and ``scan_en`` are both high and ``clk`` otherwise, in one
``tub_clock_mux`` at its clock pin. Right after the mux sit the root clock gates:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Branch
     - Enable
   * - Control (table state, ownership engine, commit sequencer)
     - An occupied entry, a line or closing in the stream register, a host response, an ownership, eviction or
       data grant, or an outcome, and then 8 more cycles
   * - Table entries
     - A table write in the next cycle
   * - Stream hop
     - A valid line or closing arriving or leaving
   * - Egress hop
     - A valid slot on any egress lane, arriving or leaving, or a grant
   * - Egress data lane
     - A data beat arriving from the west or granted here
   * - Data path
     - A line write, an SRAM read or read data to move
   * - Snoop (snoop responder, the table's snoop hit register)
     - A snoop arriving, a response grant, or a snoop in the address or hit stage, a valid or still blocked queue
       slot, a queued response or its request pulse
   * - Boundary (host response, grant and outcome input registers, slice number)
     - A host response, grant or outcome arriving or held in its register
   * - SRAMs, the data store's read control, the control gate's hold count
     - Always on

Every gate but those of the table entries, the data path and the egress data lane, whose registers hold payload alone,
also opens while the reset is asserted, since the registers behind it reset synchronously. The gates take
``scan_en`` as their test enable. Finer gating comes from synthesis, which gates registers with a load enable but not
those with a synchronous reset as well, nor those whose enable comes straight from a port. The control gate is what
lets a slice sleep through snoops: a snoop that finds no entry only queues a HitI response, which the snoop responder
and the egress hop carry, so nothing on the control clock would change. The snoop gate opens for two cycles in a
slice that does not own the snooped line, and until the response is granted in the one that does. The 8 cycles after the last cause let
a freed entry reach the credit count and a closed tag its vote before the clock stops. Placing the gates at the slice root
lets an idle slice stop most of its clock tree, which is what keeps idle power low while snoops keep arriving, at the
cost of a deeper tree to balance against the skew target and the shift hold checks.

In the top, the core flops and the ``pclk`` flops each get a ``tub_clock_mux`` that selects ``tclk_g0`` in shift.
The wide payload registers of the top have their own gates: the distributor's skid, head and stream registers open on
a fabric transfer, a waiting skid line and a valid head line, and the link merge's D2H request and data registers on an
arriving message. Each enable is a superset of its registers' load condition, taken from registers and the fabric
handshake, so that it arrives early in the cycle. The other gates of the top, each also open in reset:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Registers
     - Enable
   * - Coordinator, one slice's vote registers (8 gates)
     - A vote of that slice differs from its register
   * - Coordinator, settle line
     - A decision in the decision register or in the line
   * - Coordinator, decision, completion and tag state
     - A ready vote of slice 0, any abort vote, a line notice, a decided tag, a decision in its register, the settle
       line's last stage, an offered completion or a completion event

   * - Link merge, snoop and H2D response input payloads
     - The port's valid
   * - Link merge, arbiter state and message counts
     - A request in the request registers or a waiting message
   * - Link merge, arrival delay line
     - A bit entering or in the line
   * - Distributor, free-entry counters
     - A launch or a returned credit
   * - Registers, each event counter; the snapshot
     - The counter's increment; the snapshot request
   * - Registers, APB read data and error (``pclk``)
     - An access about to enter its access phase, or read data or error still held

The coordinator's transport register and the link merge's grant register and grant delay lines launch paths across
the die to the slices and stay on the core clock: behind a gate, the tree reached the grant register about 100 ps
later than the ungated registers, which those paths do not have.

Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - func
     - 0
     - 0
     - ``clk``, ``pclk``
   * - shift
     - 1
     - 1
     - ``tclk``, ``tclk_g0`` to ``tclk_g3`` (slices: ``scan_clk``)
   * - capture
     - 1
     - 0
     - ``clk``, ``pclk``

The fourth combination (``test_mode`` low, ``scan_en`` high) is not used. ``test_mode`` and ``scan_en`` change only
while ``clk``, ``pclk`` and ``tclk`` are all stopped low. The clock muxes then switch between two low inputs, and the
clock gates' test enable changes while their clocks are low, so no clock pin sees a false edge. ``pclk`` is named
because the top's APB flops are behind a mux as well, and a mode change with ``pclk`` running could put a short pulse on
them. The procedure for the chip is in Integration, Mode changes.

Scan
----

Full scan uses ``SDFHx*`` flops, swapped in after the floorplan and stitched by location after global placement. There
are eight chains in each slice and four in the top. The SDFH cell has only a QN output, so the chains invert from cell
to cell, and the scan map records each cell's polarity. No chain crosses a group or a partition. The reset
synchronizers and the test clock generator flops of the top stay out of the chains. Every flop of the slice is on a
chain.

Resets
======

Resets are synchronous in the RTL, with asynchronous assertion and synchronous release in ``tub_reset_sync``: one
instance for ``rst_n`` on ``clk`` and one for ``presetn`` on ``pclk``, each two flops deep. The synchronized core reset
goes straight to every unit of the top and, through each slice's ``rst_n`` port, to every unit of the slice and the
enables of the clock gates in front of the registers that it resets. No register lies on the way, so the top and the
slices leave reset at the same edge. While a domain is in reset, no port of that domain accepts a transfer. The
handshake outputs of Interface, Resets are gated with the synchronizer output, which falls with the reset without
waiting for a clock edge. In test mode the synchronizers are bypassed and the port resets act directly.

Core reset alone
----------------

``rst_n`` clears the whole core domain: every slice's table and per-tag state, the distributor, the link merge and
its credit counts, the coordinator, the event counters and snapshot registers, and the ``clk`` side of every crossing.
Buffered updates are lost without completion. The fabric and the link controller must reset their side of these
channels with it, and no credit or message survives on either side (Integration, Resets). The APB registers keep their
values. After the release the core sees CTRL again once its synchronizer has refilled, two cycles later.

APB reset alone
---------------

``presetn`` returns the registers to their reset values while core traffic goes on. The core sees the new control
values after synchronization. The event counters and snapshot registers keep their values, because they are in the
``clk`` domain.

Snapshot handshake
------------------

The snapshot is a four-phase handshake: the ``pclk`` side raises a request, the ``clk`` side copies the counters and
raises an acknowledge, the request falls when the acknowledge is seen, and the acknowledge falls when the request is
seen low. STATUS[16] is high while either the request or the synchronized acknowledge is high. A reset of either side
alone returns that side's half to idle, and the other side's half then completes the handshake by itself. At most one
extra copy of the counters is made, and STATUS[16] falls within 8 ``pclk`` cycles after the reset ends.

The snapshot registers have no reset of their own, because a reset on ``clk`` would change them at any point of an APB
read. A core reset raises a clear request on ``clk``, which a two-stage synchronizer passes to ``pclk`` as the clear
grant. While the grant is high the counter registers read 0, and the grant passes back through a second synchronizer on
``clk``, where request and returned grant together clear the snapshot and drop the request. The grant resets high with
``presetn``, since the core may have been reset meanwhile. A snapshot taken first also ends the request. The snapshot
registers thus change only while STATUS[16] or the clear grant is high, and the counter registers read 0 then.

Minimum lengths
---------------

A reset must last long enough to put every flop it controls into its reset state. The synchronizers are cleared
asynchronously, so the reset takes effect at once, without a clock edge. The internal reset then lasts until the
synchronizer has released, which gives every flop behind it at least two rising edges with reset asserted after the
port reset has risen.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Reset
     - What it must clear
     - Minimum
   * - ``rst_n``
     - Core synchronizer (asynchronous). Then every core flop of the top and the slices (1 edge), inside the
       synchronizer's release of 2 edges. Pipelines need no extra edges because every valid bit is reset at once. The
       snapshot handshake needs no ``pclk`` cycle (see above)
     - 2 ``clk`` cycles (2.4 ns). No ``pclk`` cycle is needed, and ``pclk`` may be stopped
   * - ``presetn``
     - APB synchronizer (asynchronous). Then every ``pclk`` flop (1 edge) inside the release of 2 edges. The snapshot
       handshake needs no ``clk`` cycle
     - 2 ``pclk`` cycles (20 ns). No ``clk`` cycle is needed

Every core register with a reset, in the top and in the slices, takes the synchronizer's output with no register in
between and needs only one of those edges, so the port reset itself only has to clear the synchronizer. The two-cycle
minimum is well above the asynchronous clear's pulse width and lets a reset generator that counts cycles meet it
without care.

The core ports behave as given in Interface, Resets from the release. Counting edge 1 as the first rising edge of
``clk`` after ``rst_n`` rises, the synchronizer's first stage takes the rise at edge 1, or at edge 2 when the rise
falls inside its recovery window, so the core reset rises after edge 2 or edge 3. The outputs stay low at least until
then, and every register of the top and the slices takes its first input at edge 3 or edge 4. A link message sent
from the cycle after the 4th edge on is first sampled at edge 5, which leaves two cycles of margin, and one when the
first stage misses the rise.

In test mode the synchronizers are bypassed, so ``rst_n`` reaches every core register directly, and a reset in capture
mode needs ``rst_n`` low for 1 rising edge of ``clk``.

Floorplan
=========

The top is a 2:1 rectangle. The slices sit in two rows of four, the north row mirrored about the x axis, so that both
rows face a horizontal center channel. The distributor sits in a west strip, where the fabric enters next to the
center channel, and the link merge in an east strip, where the link enters. The coordinator sits in the middle of the
center channel, about equally far from all slices.

::

    north edge
    +----+--------+--+--------+--+--------+--+--------+----+
    |    | slice4 |  | slice5 |  | slice6 |  | slice7 |    |
    | W  |  (MX)  |  |  (MX)  |  |  (MX)  |  |  (MX)  | E  |
    |    +--------+  +--------+  +--------+  +--------+    |
    | di |  center channel: host buses, votes, coordinator  | li |
    |    +--------+  +--------+  +--------+  +--------+    |
    |    | slice0 |  | slice1 |  | slice2 |  | slice3 |    |
    +----+--------+--+--------+--+--------+--+--------+----+
    south edge: APB, test, clocks and resets

The figures below are estimates from the cell counts of the plan. The first synthesis replaces them, and the
floorplan scripts take the outline from its area.

Slice outline
-------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Figure
     - Basis
   * - Table flops
     - 2,816
     - 64 entries of 44 bits (key 37, tag 4, state 3)
   * - Stream flops
     - 558
     - valid, close, tag 4, address 40, data 512
   * - Egress flops
     - 648
     - four lanes of 53, 53, 526 and 16 bits
   * - Data registers
     - 1,024
     - write and read line registers
   * - Other flops
     - about 350
     - per-tag state, snoop queue, hit vector, votes, credits
   * - Flops in all
     - about 5,400
     -
   * - Flop area
     - 1,968 um2
     - 5,400 at 0.3645 um2 (``SDFHx1``, 1.35 x 0.27 um)
   * - Other cells
     - 1,674 um2
     - 18,600 at 0.09 um2 on average
   * - Macro area
     - 3,112 um2
     - two macros of 33.25 x 46.8 um
   * - Slice area at 54% utilization
     - 12,510 um2
     - (1,968 + 1,674 + 3,112) / 0.54
   * - Outline
     - about 111 x 113 um
     - near square, rows of 0.27 um

The two macros sit along the slice's outer edge (south in the south row) with their pin edges facing each other
across a data column that holds the write and read data registers. They stand 6 um off the west and east edges, so
that rows beside them hold the output buffers of the edge pins that face them: with 3 um there were no rows, and 431
output buffers stood up to 53 um from their pins. The table entries spread over the rest, with the snoop address
register and the hit vector register near the middle. The slice routes M1 to M6, with power straps on M5 and M6 and
supply pins on M6.

The stream and egress pins, about 1,210 on each of the west and east edges (558 stream and 648 egress bits), sit at
equal heights on both edges, spread over the whole edge on the horizontal layers M4 (48 nm pitch) and M6 (64 nm). Over
about 103 um of usable edge that is 2,145 M4 and 1,609 M6 tracks, 3,754 in all, of which the pins take 32%. The
control pins sit on the channel edge.

Top outline
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Direction
     - Sum
   * - Width
     - 20 (west strip) + 4 x 111 (slices) + 3 x 12 (channels) + 20 (east strip) = 520 um
   * - Height
     - 11 (south margin) + 113 + 12 (center channel) + 113 + 11 (north margin) = 260 um

The three vertical channels, the center channel and the north and south margins are at most 12 um wide. The west and
east strips are wider because of the fork. The top routes up to M7, which is vertical, so over the slices the top has
only vertical wires, and every bit that passes between the rows must cross inside a strip or a vertical channel. In
the west strip the 558 stream bits of one row cross a horizontal cut between the distributor and that row. The
vertical layers M3 (36 nm), M5 (48 nm) and M7 (64 nm) give 64.2 tracks per micron of strip width: 771 tracks at
12 um (72% used by the stream alone) and 1,285 at 20 um (43%). In the east strip one row's 648 egress bits cross the
same kind of cut to the link merge, 50% of 1,285 tracks at 20 um. So the strips are set to about 20 um, and the first
global route of the top fixes the figure from its congestion at the strips.

The center channel carries its wires on the horizontal layers M2, M4 and M6, 770 tracks at 12 um. Its busiest cut,
next to the coordinator, holds the host buses (109 bits), the outcome bus (32), the votes of four slices (192) and
the credits and grants of four slices (64), about 400 wires or 52%.

The fabric pins (573) sit on the west edge and the link pins (771) on the east edge, both next to the center channel,
on M4 and M6. APB, test, clock and reset pins (226) sit on the south edge on M5 and M7. M8 and M9 carry the power mesh,
fed by one bump array at 50 um pitch over the whole top, which VDD and VSS share.

Outline at the RTL freeze
-------------------------

The first synthesis and the layout replaced the estimates above. With 48 table entries and the RTL frozen at run 16,
the slice has 30,398 cells and 7,522 flops after synthesis, and 54% utilization after the scan swap gives a core of
123.61 x 125.55 um and a die of 124.69 x 126.63 um (15,789 um2). Two rows of four slices, the channels and the north
and south margins (none wider than 12 um) and two strips of about 20 um give the top a die of 574.13 x 287.01 um
(164,780 um2). These outlines are limits: ``die_area_um2`` may not exceed 15,800 um2 for the slice and 164,800 um2
for the top. (At the first freeze, run 11, the figures were 15,775 um2 for the slice and 164,502 um2 for the top.)

Budgets
=======

.. list-table::
   :header-rows: 1
   :widths: 30 28 42

   * - Item
     - Figure
     - Basis
   * - Period
     - 1,176 ps
     - 850 MHz
   * - Uncertainty
     - 35 ps setup, 8 ps hold
     - all clocks
   * - Derate
     - 5% early and late on cells and nets, 10% on the SRAMs
     - the SRAMs have a typical view only
   * - Core skew
     - 100 ps
     - over all core registers of both levels, measured flat
   * - Fabric input and output delay
     - 470 ps, leaving 671 ps inside
     - 1,176 - 470 - 35
   * - Link input and output delay
     - 530 ps, leaving 611 ps inside
     - 1,176 - 530 - 35
   * - APB input and output delay
     - 4,000 ps on ``pclk``, leaving 5,965 ps inside
     - 10,000 - 4,000 - 35
   * - Slice port, slice side
     - at most 412 ps (35%)
     - every slice port meets a register or a clock gate inside the slice
   * - IR drop at 1.25 times peak power
     - slice 0.4% (2.5 mV), top 2.0% (12.6 mV)
     - 3% (18.9 mV at 0.63 V) shared between the levels
   * - SLVT share
     - at most 35% of cells
     - each level
   * - Idle power
     - at most 15% of full load
     - standard cells, leakage included, at SS and at TT
   * - SRAM power
     - 4 mW accessed every cycle, 0.3 mW idle
     - per macro

Slice port budget
-----------------

Every slice port but ``rst_n`` is registered inside the slice, so a path that crosses the boundary has one end inside
the slice and the other in the top or in the neighbouring slice. The slice may take at most 35% of the period on its
own side: 412 ps from its clock pin through the output register to the pin, or from the pin to its input register's
setup. ``rst_n`` has no register of its own in the slice and keeps the same 412 ps from the pin to every register that
it resets and every clock gate that it opens, with the top's core reset synchronizer at the other end. The slice
is constrained with input and output delays of 764 ps (65% of the period) on every signal port, so that with the
35 ps uncertainty its own paths have 377 ps.

That leaves the top 1,176 - 35 - 412 = 729 ps for a path from a top register into a slice or back, and 1,176 - 35 -
2 x 412 = 317 ps for a hop from one slice to the next across a 12 um channel (stream and egress), of which the skew
between the two slices takes its share. A hop of 12 um needs a small fraction of that. The longest top wires run
about 450 um, from the link merge to the west slices and from the east slices to the distributor, and fit in the
729 ps with repeaters. The transport registers of the outcome and of the host messages sit halfway along their runs.
Where the first global route shows a long path failing, a register stage of equal depth for all slices is added in
the center channel, within the latency bounds of Interface, Requests that meet.

Test port budget
----------------

In shift the groups pulse 2.5 ns apart, so every port of the top gets half of that, 1,250 ps, outside. The delay
counts from the mean arrival of the moving group clock at the registers that the port meets. For the functional
ports and the chains of group 0 these are the top's registers on ``tclk_g0``, and for the APB ports the APB
registers, which take ``tclk_g0`` through their own clock mux as they take ``pclk`` in function.

Groups 1 to 3 clock only slice registers, which the top sees as block pins, so their mean arrival can't be measured
at the top. Every group clock is ``tclk`` behind one gate, and each group's tree is built like group 0's, so a group's
registers see its clock about as late after its edge as the top's registers see ``tclk_g0``. The chain ends of group
``g`` therefore count from the mean arrival of ``tclk_g0`` moved by ``g`` x 2.5 ns. For example, at the slow corner of
the first routed top, ``tclk_g0`` reached the top's registers 571 ps after its edge, each group clock reached its
slices' ``scan_clk`` pins 263 to 324 ps after its own edge, and the slice's own shift tree adds about 290 ps.

In test mode the resets bypass their synchronizers and act directly, and the tester changes them only while every
clock is stopped low, as it does ``test_mode`` and ``scan_en``. A reset then keeps a bound of one period of the clock
that samples it: ``rst_n`` 1,176 ps in capture and 10 ns in shift, where it reaches the slices' registers and clock gate
enables directly, on their group clocks, and gates the fabric and link valid outputs on ``tclk_g0``.

In function and capture ``scan_en`` is low, so no scan data moves. The scan ports keep half the core period, 588 ps,
outside on ``clk`` so that they stay timed.

IR drop
-------

The requirement is 3% static drop per rail at 1.25 times peak power, in function and in shift. A slice's supply pins
sit on the top's grid, so the two levels' drops add. The slice gets 0.4% and the top 2.0%, which leaves 0.6% unused.
Peak function power comes from all slices filling and committing under snoops, with each SRAM at 4 mW. Sign-off
takes it from the steady part of the testbench's workload run, which the run marks with ``FIGURE steady_begin_ns`` and
``FIGURE steady_end_ns``, and feeds the top's grid from one bump array at 50 um pitch over the whole top, with VDD
and VSS bumps alternating in a checkerboard (36 of each, Integration, Supply bumps and IR drop).

The power is taken at SS, the corner of the other targets, where a given activity draws the most current (the lowest
supply and the highest leakage). The SRAM's Liberty model charges 2.69 pJ on every clock, whether the SRAM is
accessed or not, and 0.13 mW of leakage, so an SRAM clocked every cycle at 850 MHz draws 2.42 mW in it. Sign-off adds
1.6 mW to each SRAM, which brings it to the 4 mW of an access every cycle. The workload clocks every SRAM on every
cycle, so the figure stands for the peak even where the SRAM is idle.

Sign-off judges the drop at 1.0 times that power against each level's share. ``make function-ir`` takes the
factor of 1.25: it runs the workload's gate-level activity (from ``make idle-power``) through the whole block at
SS, draws the busiest slice alone from its supply pins with each SRAM at exactly 4 mW, and then the top from its
bumps with every slice at that slice's power. ``make shift-ir`` does the same for shift. Both report each level
against its share and the sum against 3%. Their grid resistances are the platform's wire and via figures, with the
extraction rules' figures for M8 and M9.

Since the two rails share the array, each rail has a bump for every 4,600 um2 of the top, about 71 um apart on the
diagonal, and each bump carries about 6 mA at 1.25 times peak function power. The top's M8 and M9 therefore carry
straps of 2 um, the kit's widest, in a VDD and VSS pair every 12.5 um, which gives each rail 16% of each layer. With
1.6 um straps in a pair every 25 um (6.4% a rail) the top read 2.19% in function on release 1.1's layouts (run 25).
With this mesh the layouts of run 31 read 1.71% in function and 0.94% in shift at the top.

Each SRAM draws its current through its M4 supply bars. Over the SRAMs the slice has M5 straps at 1.8 um, a third
of the core's pitch, joined to the bars below and the M6 straps above. With the core's straps alone, the drop at an
SRAM's pin was 0.449% at 1.25 times peak, over the slice's share (layouts of run 18). Peak shift
power comes from random data in every chain, with the four groups 2.5 ns apart so that no more than a quarter of the
flops switch on one edge.

Power and threshold voltage
---------------------------

The idle workload has no open transaction and one snoop every eight cycles. Its standard-cell power must stay at or
below 15% of that of the full-load workload (the testbench's sustained fill and drain), leakage included. The root
gates stop the control, table, hop and data branches while the slice is idle, and the snoop gate runs the snoop path
only while a snoop is in flight, so idle power is mostly the snoop path, the clock trunks to the gates, the SRAMs'
clock branch and leakage. The limit is judged at SS, 100 C, the corner of the other targets, where leakage is about
half of the idle power, and at TT as well. At SS an SLVT cell leaks about 7 times an LVT cell and 40 times an RVT
cell, and at the 35% cap that is several milliwatts at idle, so synthesis starts from RVT and SLVT is used only on
paths that fail without it.

Synthesis and repair still leave LVT and SLVT cells on paths that no longer need them, because later repairs and
the final wires change which paths are critical. The last stage of each level therefore moves every cell with
setup slack to spare to the next higher threshold voltage (SLVT to LVT, then LVT to RVT) on the routed database. The
cells of the three flavours share their footprint and pins, so no wire moves. A swap stands only if the cell keeps
the level's setup margin at the slow corner (10 ps in the slice, 50 ps at the top, where sign-off read the link
merge's long response paths up to 37 ps worse than the flow in run 23), keeps its hold margin at the fast corner and keeps its output slew
under 200 ps. The clock tree, the clock gates, the clock mux and the drivers of output ports keep their cells. The
slice is swapped before its timing views are written, so the top is laid out against the slice as it is signed
off.

The top then has one more stage on its extracted wires (``flow/fix.tcl``), which fails if any slew, capacitance or
fanout violator is left. It gives a buffer of its own to an input port that still drives logic straight (the port
buffering passes over a port whose loads include a clock gate's enable, since the gates are kept untouched), and it
buffers a slice-to-slice net whose receiving slice pin is over its slew limit, next to the driving slice's pin. On
the layouts of run 20 that was ``lnk_h2d_req_valid`` and bits 134 and 184 of the egress data lane into slices 1 to 3
and 5 to 7 (13 buffers), whose output buffers stood inside the slice away from their pins. Since run 23 every output
buffer of the slice starts at its pin and stays within 3.3 um of it, and the stage adds only the buffer of
``lnk_h2d_req_valid``.

