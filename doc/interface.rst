=========
Interface
=========

Sonorant-TUB takes multi-line atomic updates from the fabric, gains ownership of every line over the host link, and
makes each update visible to the host in one step. The fabric connects on the west edge, the link controller on the
east edge, and APB, test, clocks and resets on the south edge.

All fabric and link ports are synchronous to ``clk`` and are sampled or change at its rising edge. The APB ports are
synchronous to ``pclk``. Every output is driven from a register, in some cases qualified by the reset of its domain (see
Resets below). No output depends on an input in the same cycle, so ``fab_req_ready`` does not depend on
``fab_req_valid``.

Ports
=====

Two-slot link channels are flat packed vectors, with slot ``i`` at bits ``[i*W +: W]`` of each field of width ``W``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 12 54

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.176 ns (850 MHz)
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low. Asserted asynchronously, released inside on ``clk``
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low. Asserted asynchronously, released inside on ``pclk``

Fabric requests
---------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 12 54

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``fab_req_valid``
     - in
     - 1
     - clk
     - A line is offered
   * - ``fab_req_ready``
     - out
     - 1
     - clk
     - The block takes the line in this cycle if ``fab_req_valid`` is high
   * - ``fab_req_addr``
     - in
     - 46
     - clk
     - Byte address of the line. Bits 5:0 are ignored, bits 8:6 select the slice
   * - ``fab_req_data``
     - in
     - 512
     - clk
     - New line data
   * - ``fab_req_tag``
     - in
     - 4
     - clk
     - Transaction number (tag), 0 to 15
   * - ``fab_req_last``
     - in
     - 1
     - clk
     - Last line of the transaction

Fabric completions
------------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 12 54

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``fab_cpl_valid``
     - out
     - 1
     - clk
     - A completion is offered
   * - ``fab_cpl_ready``
     - in
     - 1
     - clk
     - The fabric takes the completion in this cycle
   * - ``fab_cpl_tag``
     - out
     - 4
     - clk
     - Tag of the completed transaction
   * - ``fab_cpl_status``
     - out
     - 2
     - clk
     - Outcome, see Encodings

Link H2D request (snoop)
------------------------

.. list-table::
   :header-rows: 1
   :widths: 26 6 7 9 52

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``lnk_h2d_req_valid``
     - in
     - 1
     - clk
     - A snoop is present. Always taken, under the snoop credits
   * - ``lnk_h2d_req_opcode``
     - in
     - 3
     - clk
     - Snoop opcode
   * - ``lnk_h2d_req_addr``
     - in
     - 40
     - clk
     - Line address, byte address bits 45:6
   * - ``lnk_h2d_req_uqid``
     - in
     - 12
     - clk
     - Host queue ID, returned with the response and any data
   * - ``lnk_h2d_req_credit_return``
     - out
     - 1
     - clk
     - One snoop credit back to the link controller (one-cycle pulse)

Link H2D response
-----------------

.. list-table::
   :header-rows: 1
   :widths: 26 6 7 9 52

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``lnk_h2d_rsp_valid``
     - in
     - 2
     - clk
     - One bit per slot. Always taken, no credit
   * - ``lnk_h2d_rsp_opcode``
     - in
     - 6
     - clk
     - Response opcode, 3 bits per slot
   * - ``lnk_h2d_rsp_cqid``
     - in
     - 24
     - clk
     - Our queue ID of the request answered, 12 bits per slot
   * - ``lnk_h2d_rsp_uqid``
     - in
     - 24
     - clk
     - Host queue ID, 12 bits per slot. Used with GO_WritePull only, as the ID of the data

Link D2H request
----------------

.. list-table::
   :header-rows: 1
   :widths: 26 6 7 9 52

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``lnk_d2h_req_valid``
     - out
     - 2
     - clk
     - One bit per slot
   * - ``lnk_d2h_req_opcode``
     - out
     - 6
     - clk
     - Request opcode, 3 bits per slot
   * - ``lnk_d2h_req_addr``
     - out
     - 80
     - clk
     - Line address (bits 45:6), 40 bits per slot
   * - ``lnk_d2h_req_cqid``
     - out
     - 24
     - clk
     - Our queue ID, 12 bits per slot
   * - ``lnk_d2h_req_credit``
     - in
     - 2
     - clk
     - Credit return, one credit for each bit that is high in a cycle

Link D2H response
-----------------

.. list-table::
   :header-rows: 1
   :widths: 26 6 7 9 52

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``lnk_d2h_rsp_valid``
     - out
     - 1
     - clk
     - A snoop response is sent
   * - ``lnk_d2h_rsp_opcode``
     - out
     - 3
     - clk
     - Response opcode
   * - ``lnk_d2h_rsp_uqid``
     - out
     - 12
     - clk
     - Host queue ID of the snoop answered
   * - ``lnk_d2h_rsp_credit``
     - in
     - 1
     - clk
     - Credit return, one credit per cycle that it is high

Link D2H data
-------------

.. list-table::
   :header-rows: 1
   :widths: 26 6 7 9 52

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``lnk_d2h_data_valid``
     - out
     - 1
     - clk
     - A whole line of data is sent in this cycle
   * - ``lnk_d2h_data_qid``
     - out
     - 12
     - clk
     - Host queue ID: the UQID of the GO_WritePull, or of the snoop for RspIFwdM data
   * - ``lnk_d2h_data_bogus``
     - out
     - 1
     - clk
     - The host must drop this data (see Snoop against write-back)
   * - ``lnk_d2h_data_data``
     - out
     - 512
     - clk
     - Line data
   * - ``lnk_d2h_data_credit``
     - in
     - 1
     - clk
     - Credit return, one credit per cycle that it is high

APB
---

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 12 54

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``apb_psel``
     - in
     - 1
     - pclk
     - Select
   * - ``apb_penable``
     - in
     - 1
     - pclk
     - Access phase
   * - ``apb_pwrite``
     - in
     - 1
     - pclk
     - Write when high
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - Byte address
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - Read data, valid in the access phase of a read
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - Access completes. High whenever the APB domain is out of reset
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - Error, in the access phase of an access to an unmapped address

Test
----

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 16 50

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``tclk``
     - in
     - 1
     -
     - Test clock, 2.5 ns. Runs in shift mode only
   * - ``test_mode``
     - in
     - 1
     - static
     - Test mode. Changes only with all clocks stopped low
   * - ``scan_en``
     - in
     - 1
     - static
     - Shift when high (with ``test_mode``). Changes only with all clocks stopped low
   * - ``scan_in``
     - in
     - 68
     - tclk_g0..g3
     - Scan chain inputs, bit ``c`` feeds chain ``c``, sampled at the rising edge of the chain's group clock
   * - ``scan_out``
     - out
     - 68
     - tclk_g0..g3
     - Scan chain outputs, bit ``c`` changes after the rising edge of chain ``c``'s group clock
   * - ``tclk_phase``
     - out
     - 2
     - tclk
     - Group whose clock pulses at the next rising edge of ``tclk``

Chains ``8k`` to ``8k+7`` lie in slice ``k`` and chains 64 to 67 in the top. The groups, the chain lengths and the
shift procedure are given in Integration, Scan chains. Until the chains are stitched, ``scan_out`` is tied low.

Encodings
=========

The opcodes are local to the block. The link controller maps them to and from the wire format. Every code not listed
is unused. The block never sends one, and the link controller must never send one.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Channel
     - Code
     - Message
   * - H2D request
     - 1
     - SnpInv
   * - H2D request
     - 2
     - SnpData
   * - H2D request
     - 3
     - SnpCur
   * - H2D response
     - 1
     - GO_E (GO-E)
   * - H2D response
     - 2
     - GO_WritePull
   * - H2D response
     - 3
     - GO_WritePull_Drop
   * - D2H request
     - 1
     - RdOwnNoData
   * - D2H request
     - 2
     - DirtyEvict
   * - D2H response
     - 1
     - RspIHitI
   * - D2H response
     - 2
     - RspIHitSE
   * - D2H response
     - 3
     - RspIFwdM

The three snoop opcodes are handled alike, and each one takes the line away from the block.

.. list-table:: Completion status
   :header-rows: 1
   :widths: 10 25 65

   * - Code
     - Status
     - Cause
   * - 0
     - committed
     - Every line of the transaction is now visible to the host
   * - 1
     - snoop abort
     - A host snoop reached an owned line of the transaction first
   * - 2
     - conflict abort
     - A line of the transaction met a line held for another use (see Two transactions on one line)
   * - 3
     - capacity abort
     - A line found its slice's table full (see Full table)

Our queue ID (``cqid``) of a line is ``{3'b000, slice[2:0], entry[5:0]}``, where the slice equals address bits 8:6 and
the entry is the line's place in that slice's table. A line keeps its ``cqid`` from its RdOwnNoData to its DirtyEvict.

Handshakes and credits
======================

Fabric channels
---------------

Both fabric channels are valid/ready channels. A transfer takes place at a rising edge of ``clk`` at which valid and
ready are both high. Once valid is high, the sender holds it and every field steady until the transfer. The block
raises ``fab_cpl_valid`` only with a completion in hand and keeps it until ``fab_cpl_ready`` takes it.

Link credits
------------

Every link channel but the H2D response channel uses credits. The H2D response channel needs none because each response
names a request that waits for it.

.. list-table::
   :header-rows: 1
   :widths: 18 16 30 36

   * - Channel
     - Credit holder
     - Credits after reset
     - Credit returned
   * - H2D request
     - link controller
     - 4 (``SNOOP_CREDITS``), held by the link controller from the end of the reset
     - By ``lnk_h2d_req_credit_return``, one per snoop, in the cycle its D2H response leaves or later
   * - D2H request
     - block
     - 0 in the block. The link controller then returns its initial credits as pulses, at most 32
     - By ``lnk_d2h_req_credit``, one per bit set. Both slots draw on one count
   * - D2H response
     - block
     - As D2H request, at most 32
     - By ``lnk_d2h_rsp_credit``
   * - D2H data
     - block
     - As D2H request, at most 32
     - By ``lnk_d2h_data_credit``

The block sends a D2H message only with a credit of its channel in hand, and each message (each request slot used)
spends one credit. The link controller must never let the block hold more than 32 credits of one channel. At most four
snoops are outstanding at any time, so the link controller sends a snoop only with a credit in hand. Credits do not
survive a reset on either side (see Resets).

A message that the block has ready waits for a credit of its channel. With a credit of its channel in hand in every
cycle, a RdOwnNoData or DirtyEvict leaves at most 54 cycles, and a snoop response or data beat at most 46 cycles,
after its slice has it ready, whatever the other slices send. A message that follows another of the same kind from the
same slice counts from the departure of that one when it is later. Messages of slices that have queued two or more go
first, but a message that has waited 31 cycles goes ahead as well, and slices and rows take turns among those that go
first.

Outputs between messages
------------------------

The payload outputs of a channel change only when a message is sent on it. While the channel's valid is low, each
payload output keeps the value of the last message, slot by slot for the two D2H request slots, so a testbench can
check every payload output in every cycle. A core reset clears the fields given below, which then read 0 until the
first message. The other fields keep whatever value they come up with until then.

.. list-table::
   :header-rows: 1
   :widths: 38 26 36

   * - Payload outputs
     - Held while this valid is low
     - From a core reset to the first message
   * - ``fab_cpl_tag``, ``fab_cpl_status``
     - ``fab_cpl_valid``
     - 0
   * - ``lnk_d2h_req_opcode``, ``_addr``, ``_cqid`` of slot ``i``
     - ``lnk_d2h_req_valid[i]``
     - opcode 0
   * - ``lnk_d2h_rsp_opcode``, ``_uqid``
     - ``lnk_d2h_rsp_valid``
     - opcode 0
   * - ``lnk_d2h_data_qid``, ``_bogus``, ``_data``
     - ``lnk_d2h_data_valid``
     - none cleared

For example, after a completion of tag 9 is taken, ``fab_cpl_tag`` stays 9 with ``fab_cpl_valid`` low until the next
completion is offered.

Transactions
============

A transaction is a group of lines with one tag, sent on the fabric request channel, the last of them with
``fab_req_last`` high. It opens with its first line. Lines of up to 16 open transactions may interleave in any order.
The same line address may occur more than once in a transaction. The data of the later line replaces that of the
earlier one and no second request is sent. A transaction may hold any number of lines, but a transaction that needs
more than 48 entries in one slice ends in a capacity abort. A line that finds every entry of its slice held by its
own transaction ends the transaction in a capacity abort, even a repeat.

For each line the block takes ownership with RdOwnNoData, carrying the line address and the line's ``cqid``. The host
answers with GO_E. Once every line of the transaction is owned and the last line has arrived, the block commits the
whole transaction at once. The host sees the new data of every line from that point. The block then writes each line
back. It sends DirtyEvict with the same ``cqid``, the host answers GO_WritePull with its own UQID, and the block sends
the 512-bit line on D2H data with ``qid`` equal to that UQID and ``bogus`` low. The host can answer GO_WritePull_Drop
instead, and the block then sends no data.

The host answers each RdOwnNoData with one GO_E and each DirtyEvict with one GO_WritePull or GO_WritePull_Drop,
naming the request by its ``cqid``. Any other response is a protocol error of the link side.

The block reports the outcome of each transaction with exactly one completion, for either outcome. A transaction that
aborts leaves nothing at the host. Its lines are released silently (they were held exclusive and clean) and its data
never leaves the block.

Example. Transaction 2 writes line A (address ``0x1000``, slice 0) and line B (``0x1140``, slice 5).

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - Step
     - Port
     - Message
   * - 1
     - fabric request
     - A, tag 2, last 0. Then B, tag 2, last 1
   * - 2
     - D2H request
     - RdOwnNoData A, ``cqid 0x000`` (slice 0, entry 0). RdOwnNoData B, ``cqid 0x140`` (slice 5, entry 0)
   * - 3
     - H2D response
     - GO_E ``cqid 0x000``, GO_E ``cqid 0x140``, in either order
   * - 4
     - D2H request
     - DirtyEvict A ``cqid 0x000`` and DirtyEvict B ``cqid 0x140``, in either order
   * - 5
     - fabric completion
     - tag 2, status 0 (committed). It may come before, between or after the DirtyEvicts
   * - 6
     - H2D response
     - GO_WritePull ``cqid 0x000``, ``uqid 0x07A``
   * - 7
     - D2H data
     - ``qid 0x07A``, bogus 0, the data of A

Entries 0 are used here for clarity. Which entry a line takes is free, and the testbench must learn the ``cqid`` from
the RdOwnNoData.

Line states
-----------

Each slice keeps a table of 48 entries (``TABLE_ENTRIES``). An entry holds one line address of one use. Its state is not visible at the
ports, but the responses are given in terms of it, so the states and their port events are listed here.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - State
     - Entered when
     - Left when
   * - Free
     -
     - A line of a new address arrives (to Pending)
   * - Pending
     - The line arrives. Its RdOwnNoData is queued in the slice when there is room
     - GO_E (to Owned). Abort of the transaction (to Orphaned, or to Free if its RdOwnNoData was not yet queued)
   * - Owned
     - GO_E for a Pending entry
     - Commit (to Committed). Abort (to Free). A commit never meets a Pending entry
   * - Committed
     - Commit. Its DirtyEvict is queued
     - The DirtyEvict is sent (to Evicting). A snoop takes the data (to Free, no DirtyEvict)
   * - Evicting
     - The DirtyEvict is sent
     - GO_WritePull, once the data has been read (to Free). GO_WritePull_Drop (to Free)
   * - Orphaned
     - Abort while the RdOwnNoData is queued or outstanding. The entry keeps its ``cqid``
     - GO_E (to Free, without any message)

A slice has at most 16 DirtyEvicts outstanding, counted from the moment an entry is chosen for its DirtyEvict until
the entry is freed by the host's answer or the DirtyEvict is withdrawn. Further Committed entries stay Committed
until one of these frees, and so remain open to the Committed rule of a snoop. The host therefore sees at most 16
DirtyEvicts of one slice waiting for an answer. Committed entries are chosen in turn over the table, from the entry
after the last one chosen, so a Committed entry is chosen after at most 47 others of its slice while the host answers
DirtyEvicts. Pending entries are chosen for their RdOwnNoData in the same way.

At most one entry in the block holds a given line address at any time. So the block never has two requests for one
line address outstanding, and a second RdOwnNoData for an address is sent only after the entry of the earlier use
has been freed.

Snoop responses
---------------

Every snoop gets exactly one D2H response with the snoop's UQID. A response that carries data (RspIFwdM) also sends
one beat on D2H data with ``qid`` equal to the snoop's UQID and ``bogus`` low. The response and its data may leave in
either order. A snoop response never waits for one of the block's own requests to be answered.

.. list-table::
   :header-rows: 1
   :widths: 32 32 36

   * - Line state when the snoop is decided
     - Response
     - Effect
   * - Not in the table, Free, Pending, Orphaned
     - RspIHitI
     - None. A Pending line is not owned yet
   * - Owned, the slice has not voted ready for the transaction
     - RspIHitSE
     - The transaction aborts (snoop abort, unless already decided otherwise). A later snoop to the line before the
       abort reaches the slice also gets RspIHitSE
   * - Owned, the slice has voted ready
     - Held until the transaction's outcome. RspIFwdM with the new data if it commits, RspIHitSE if it aborts
     - The slice asks to abort. The outcome decides (see Snoop against commit)
   * - Committed
     - RspIFwdM with the new data
     - Entry freed. No DirtyEvict is sent for it
   * - Evicting, neither snooped nor answered yet
     - RspIFwdM with the new data
     - Entry marked as snooped and kept until the host answers the DirtyEvict
   * - Evicting, already snooped or GO_WritePull already received
     - RspIHitI
     - None. The block no longer holds the data for the host

A slice holds at most four snoops. Held snoops to one line are answered in the order of arrival, each from the state
that the previous one left.

A response waits for no fabric traffic. With response and data credits in hand, a snoop's line is read within 120
cycles of the snoop's decision, even while the fabric writes lines of its slice in every cycle. A slice whose line
reads have waited 32 cycles behind line writes stops taking lines for a few cycles, which the fabric sees as
``fab_req_ready`` low. A write-back read that GO_WritePull asks for has the same bound.

Throughput
==========

The block takes one line per cycle from the fabric and writes back one line per cycle to the host, both at once,
under these conditions:

* Lines spread over the slices. Each slice's data store makes one access per cycle, shared by line writes, snoop
  reads and write-back reads. A slice that receives a share ``s`` of the lines needs ``2s`` accesses per cycle at full
  rate, so no slice may receive more than half of the lines over a window of a few hundred lines. Consecutive line
  addresses (a 64-byte stride) give each slice one line in eight.
* The link controller returns credits in time, so that none of the three D2H channels runs out. With 32 credits the
  D2H request channel (two messages per cycle) needs its credits back within 16 cycles, and the D2H data channel within
  32 cycles.
* The host answers two requests per cycle on the two H2D response slots, each line's time from acceptance until its
  entry is freed stays below 384 cycles on average (48 entries in each of eight slices at one line per cycle), and the
  host answers each DirtyEvict within 100 cycles (16 DirtyEvicts of a slice outstanding).
* Transactions are long enough for 16 tags. A transaction of ``L`` lines that takes ``C`` cycles from its first line
  to its completion needs ``L`` of at least ``C/16`` on average.
* The fabric takes completions at once and offers a line in every cycle.

A stream whose lines all fall into one slice (a 512-byte stride) uses that slice's one port for every line write and
every write-back read, so it can run at half a line per cycle each way at most. The slice's table holds it below that
bound, because each line keeps its entry from acceptance until its write-back data has left, and line writes take the
port ahead of write-back reads. Such a stream runs at no less than 380 lines per 1,000 cycles each way with the
48-entry table. A stream whose lines all fall into one row (address
bit 8 constant) still runs at one line per cycle each way.

Requests that meet
==================

The rules below hold for every order of events. Where the outcome depends on timing inside the block that the ports
do not show, the rule says that the order is free and gives the window in which it is free. Outside such a window
the outcome is fixed. Three latencies bound the windows:

* A host response or snoop acts on the table at most 8 cycles after it is taken at the port.
* A line that the block takes while ``fab_req_ready`` stays high reaches its slice at most 8 cycles later.
* The slices' credits reach the request distributor at most 4 cycles after an entry is freed.

Snoop against fill
------------------

A snoop to a line that is arriving or Pending gets RspIHitI whichever comes first, because a Pending line is not owned
yet. The RdOwnNoData for the line may leave before or after the response. The transaction goes on.

Snoop against GO_E
------------------

The link controller keeps a GO ahead of any later snoop to the same line. The block keeps this order inside, and a
response and a snoop that reach the block in the same cycle are applied response first. So a snoop that follows the
GO_E of a line sees the line Owned or in a later state.

Snoop against commit
--------------------

A snoop that hits an Owned line of transaction T in a slice that has not voted ready for T is answered RspIHitSE at
once, and T aborts with snoop abort unless its outcome was already decided.

A slice has voted ready for T once it has raised its ready vote for T, and stays so until T's outcome reaches it,
even if a later abort request has lowered the vote again. A snoop that hits an Owned line in a slice that has voted
ready is held in that slice, and the slice asks the coordinator to abort T. The coordinator's decision is final. If it
decided to commit before the abort request arrived, the line is Committed when the decision reaches the slice, and the
held snoop gets RspIFwdM with T's new data (the line is then freed and not written back). Otherwise T aborts, with
snoop abort unless an earlier cause decided it, and the held snoop gets RspIHitSE. The hold ends within 8 cycles after
the hit and never waits for the host.

A testbench can check this without knowing the internal timing. A snoop to a line of T that arrives while T is open
gets RspIHitI (the line was still Pending, and T may end either way), RspIHitSE (T completes aborted) or RspIFwdM with
T's new data (T completes committed).

Snoop against write-back
------------------------

A committed line passes through Committed and Evicting on its way back to the host.

* Committed (DirtyEvict not yet sent). A snoop gets RspIFwdM with the data and the line is freed. The queued
  DirtyEvict is withdrawn and never sent.
* Evicting (DirtyEvict sent). A snoop gets RspIFwdM with the data and the line is marked. The host then answers the
  DirtyEvict. A GO_WritePull is answered with the data and ``bogus`` high, because the host may already hold newer data
  from elsewhere. A GO_WritePull_Drop frees the line with no data. A second snoop gets RspIHitI.
* A snoop that arrives after the GO_WritePull of the line, or in the same cycle, gets RspIHitI, and the write-back data
  goes out with ``bogus`` low.

Two transactions on one line
----------------------------

A line of transaction U that finds its address held by an entry of another use aborts U with conflict abort. The
other use goes on unchanged. The entry of another use is any entry of another tag in any state, and any Committed,
Evicting or Orphaned entry of any tag. The line is dropped.

Lines reach a slice in the order in which the fabric sent them, so when two open transactions T and U both write
line A and T's line was sent first, U aborts. The order is free when T aborts while its line to A is still on its way
to the slice, since T's line may then be dropped and U's line may find A free.

A known cost follows from this rule. A line written by every update (a counter) aborts each new update until the
previous use has been written back and freed.

A line that hits its own entry
------------------------------

A line that finds a Pending or Owned entry of its own transaction overwrites that entry's data. No request is sent,
and the ownership already requested or granted serves the new data. Back-to-back lines to one address behave as if
processed one after the other.

Tag reuse
---------

The fabric may reuse a tag only after the completion of its previous use has been taken, that is, after
``fab_cpl_valid`` and ``fab_cpl_ready`` were both high for that tag. Commit and abort act on Pending and Owned entries
only, so the committed lines of an earlier use of the tag that still wait for write-back are never touched by the new
use. A new line to such an address is a conflict, as above.

Entry freeing and a new line
----------------------------

Whether a new line to address A conflicts depends on whether the earlier entry for A is still held when the line
reaches its slice. The earlier entry is certainly held for a line taken at least 16 cycles before the freeing event
below reached the block, with ``fab_req_ready`` high in between. It is certainly Free for a line taken after the end
point below. In between, the order is free.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Entry
     - Freeing event
     - End point
   * - Evicting, GO_WritePull
     - The GO_WritePull
     - Its data beat has left on D2H data
   * - Evicting, GO_WritePull_Drop
     - The GO_WritePull_Drop
     - 8 cycles after it
   * - Committed, taken by a snoop
     - The snoop
     - Its RspIFwdM data beat has left
   * - Orphaned
     - The GO_E
     - 8 cycles after it
   * - Owned or Pending, of an aborted transaction
     - The abort
     - The completion of that transaction (an Orphaned entry then follows the row above)

Full table
----------

The request distributor keeps a count of free entries for each slice. A line whose slice has no free entry is handled
as follows:

* If that slice holds an entry that frees without any further fabric input (Committed, Evicting or Orphaned), the
  block waits. It holds ``fab_req_ready`` low until a credit returns, and every later line waits behind this one.
* The block also waits while a line sent to that slice in the last 11 cycles may still give its entry back, because
  it repeats an address of its transaction or conflicts. A repeated line thus never causes a capacity abort while
  its slice has a free entry.
* Otherwise the block takes the line, drops it and aborts its transaction with capacity abort.

The count lags the slice by the credit latency, so a line that arrives within 4 cycles of an entry of its slice being
freed may still find no credit, so the order between waiting, capacity abort and normal processing is then free. A
transaction that needs more than 48 entries in one slice, with no other use holding entries there, always ends in a
capacity abort.

Abort while lines are in flight
-------------------------------

After an abort, lines of the transaction may still be on their way to the slices, and the fabric goes on sending the
rest. The block takes every line of an aborted transaction and drops it, up to and including the last, and none
commits. A line whose RdOwnNoData is not yet queued in its slice sends none after the abort and frees its entry. One
whose RdOwnNoData is already queued still sends it, possibly after the completion, and frees its entry on the GO_E
(Orphaned). A RdOwnNoData sent before the abort is answered by the host as usual, and that entry is freed on its GO_E
in the same way. The closing of the transaction travels behind its last line to every slice and ends the dropping,
so that a later use of the tag starts clean, also when the abort was decided after the closing had passed.

Completion rule
---------------

Every transaction gets exactly one completion. It is sent only after the transaction's last line has been taken, and
only after the outcome has been applied in every slice. When several completions are ready in one cycle, the order among
them is free. An abort caused by several reasons in one cycle reports the first of snoop abort, conflict abort and
capacity abort. An abort decided earlier is never replaced by a later cause.

Rules in every order
--------------------

A testbench may check these at every cycle.

* Every snoop gets one D2H response. The count of ``lnk_h2d_req_credit_return`` pulses never exceeds the count of
  responses sent.
* Each D2H channel sends no more messages than credits returned to the block since its reset.
* Every RdOwnNoData names an address that no entry held when the line arrived, and no two requests for one line
  address are outstanding at once.
* A DirtyEvict is sent only for a line of a transaction that completes committed, with the ``cqid`` of that line's
  RdOwnNoData, and after its GO_E.
* Data with ``bogus`` low is the last data that a committed transaction wrote to that line, and each committed line
  leaves at most once with ``bogus`` low. No data of an aborted transaction leaves the block.
* A completion follows the last line of its transaction and its status agrees with every snoop response for that
  transaction's lines (see Snoop against commit).

Registers
=========

The registers sit in the ``pclk`` domain at 12-bit byte addresses. Each access completes in its first access cycle
(no wait states) while the APB domain is out of reset. An access to an address not listed, including one with bits 1:0
other than zero, completes with ``apb_pslverr`` high, writes nothing and reads 0. A write to a read-only register is
ignored without error, and a read of SNAPSHOT returns 0. While the APB domain is out of reset, ``apb_prdata`` is 0 in
every ``pclk`` cycle except the access phase of a read, and ``apb_pslverr`` is low except in the access phase of an
access.

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 14 54

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ID
     - RO
     - 0x5455_0100
     - Block identifier and version
   * - 0x004
     - CTRL
     - RW
     - 0x0000_0001
     - [0] ``fabric_enable``. [31:1] read 0
   * - 0x008
     - STATUS
     - RO
     - 0x0000_0000
     - [15:0] open tags. [16] snapshot busy. [31:17] read 0
   * - 0x00C
     - SNAPSHOT
     - WO
     -
     - Write with [0] high to copy every event counter into the snapshot registers
   * - 0x010
     - LINES
     - RO
     - 0
     - Lines taken from the fabric, dropped ones included
   * - 0x014
     - COMMITS
     - RO
     - 0
     - Completions taken by the fabric with status committed
   * - 0x018
     - ABORTS
     - RO
     - 0
     - Completions taken by the fabric with an abort status
   * - 0x01C
     - SNOOPS
     - RO
     - 0
     - Snoops received
   * - 0x020
     - WRITEBACKS
     - RO
     - 0
     - Beats sent on D2H data, write-backs and snoop data alike

CTRL.fabric_enable
------------------

While ``fabric_enable`` is 0 the block starts no new transaction. The first line of a transaction that is not open
and every line behind it wait. The block may still take that first line and at most one line behind it into its input
buffer, then holds ``fab_req_ready`` low. No request is sent for those lines until ``fabric_enable`` is 1 again. Lines
of open transactions ahead of the waiting line are processed as usual. A write to CTRL acts on the core within 4 clk
cycles after the ``pclk`` edge that completes the write.

STATUS
------

STATUS[15:0] has bit ``t`` high while tag ``t`` is open, from the time its first line is taken until its completion is
taken. Each bit follows its tag within 4 ``pclk`` cycles, so a read whose setup phase ends at the 4th rising edge of
``pclk`` after the first line or the completion is taken, or later, returns the new value. Each bit is synchronized
into ``pclk`` on its own, so the bits are not sampled at one instant, and a tag that is open for less than 3 ``pclk``
cycles may not show.

Event counters and snapshot
---------------------------

The five event counters are 32 bits wide, count in the ``clk`` domain, wrap at 2^32, and are cleared only by ``rst_n``.
APB reads them through the snapshot registers. A write to SNAPSHOT with bit 0 high raises STATUS[16] (snapshot busy).
The ``clk`` side copies all five counters at one clock edge into the snapshot registers, and STATUS[16] falls within 8
``pclk`` cycles after the write (with ``clk`` running). Each snapshot value lies between the counter's value at the
write and at the fall of STATUS[16], and all five are taken at the same edge. Each counter counts an event within 2
``clk`` cycles after its transfer at the port, so a copy taken 3 or more cycles after an event includes it. A write to
SNAPSHOT while STATUS[16] is high is ignored. The counter registers read 0 while STATUS[16] is high, because the
snapshot may change then. The snapshot registers keep their values through ``presetn`` and are cleared after
``rst_n``. The clear waits until the ``pclk`` side has taken the core reset, within 3 ``pclk`` cycles after ``rst_n``
falls, and the counter registers read 0 from then until the clear is done, about 2 ``clk`` cycles after the core
reset ends. A counter read during a core reset therefore returns the old value or 0, never a mix of the two. If
``pclk`` is stopped, the clear waits for it. After ``presetn`` alone the counter registers read 0 for up to 2 ``pclk``
cycles after ``apb_pready`` rises.

When a reset of either domain alone meets a snapshot in progress, the handshake finishes by itself, and the block may
copy the counters once more without a request. STATUS[16] may be high for up to 8 ``pclk`` cycles after that reset
ends (after both domains have left reset, when both were reset). Software waits for STATUS[16] to be low before it
writes SNAPSHOT.

Resets
======

The core domain (``rst_n``) and the APB domain (``presetn``) reset separately. The minimum lengths of both resets and
what each one clears are given in Specification, Resets.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Ports while in reset
     - Release
   * - ``rst_n``
     - From the fall of ``rst_n``, without waiting for a clock edge: ``fab_req_ready``, ``fab_cpl_valid``, every
       ``lnk_d2h_*_valid`` and ``lnk_h2d_req_credit_return`` are low. Link messages and credit pulses are ignored
     - Outputs stay low until at least the 2nd rising edge of ``clk`` after ``rst_n`` rises. The link controller may
       send snoops, responses and credit pulses from the cycle after the 4th rising edge on, and not before. A line
       offered from the first cycle waits for ``fab_req_ready``
   * - ``presetn``
     - From the fall of ``presetn``, ``apb_pready`` is low, so no access completes
     - ``apb_pready`` rises after the 2nd rising edge of ``pclk`` after ``presetn`` rises. An access started earlier
       completes then. STATUS may read stale values for 2 more ``pclk`` cycles

A reset of the core domain alone loses every buffered update without a completion, and every credit and message in
flight on either side. The fabric and the link controller must reset their side of these channels with it (see
Integration, Resets). After the release the block holds no D2H credits, and the link controller holds four snoop
credits. The APB registers keep their values.

A reset of the APB domain alone returns CTRL to its reset value while core traffic goes on. The core sees
``fabric_enable`` high within 4 clk cycles after the APB domain leaves reset. Event counters and snapshot registers
keep their values.

In test mode (``test_mode`` high) the reset synchronizers are bypassed and each reset acts directly.

Slice ports
===========

The slice (``tub_slice``) is hardened once and placed eight times. Its ports form the partition boundary. Every input
but ``rst_n`` and the test inputs is registered inside the slice, and every output comes from a register. ``rst_n`` is
not registered in the slice. It goes straight to the synchronous reset of every unit and opens the clock gates in front
of the registers that it resets. The west and east edges carry the stream and the egress chain, and the channel edge
carries the rest.

.. list-table::
   :header-rows: 1
   :widths: 30 6 7 10 47

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - channel
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - channel
     - Synchronous reset, active low, straight from the top's core reset synchronizer
   * - ``slice_id``
     - in
     - 3
     - channel
     - Slice number, tied at the top
   * - ``stream_in_valid``
     - in
     - 1
     - west
     - A line is in the slot
   * - ``stream_in_close``
     - in
     - 1
     - west
     - Closing of ``stream_in_tag``. With ``valid`` low, a close-only slot
   * - ``stream_in_tag``
     - in
     - 4
     - west
     - Tag
   * - ``stream_in_addr``
     - in
     - 40
     - west
     - Line address, bits 45:6
   * - ``stream_in_data``
     - in
     - 512
     - west
     - Line data
   * - ``stream_out_valid``, ``_close``, ``_tag``, ``_addr``, ``_data``
     - out
     - 1, 1, 4, 40, 512
     - east
     - The slice's stream register, passed east unchanged
   * - ``egress_in_own_valid``, ``_addr``, ``_cqid``
     - in
     - 1, 40, 12
     - west
     - RdOwnNoData lane
   * - ``egress_in_evict_valid``, ``_addr``, ``_cqid``
     - in
     - 1, 40, 12
     - west
     - DirtyEvict lane
   * - ``egress_in_data_valid``, ``_qid``, ``_bogus``, ``_data``
     - in
     - 1, 12, 1, 512
     - west
     - Data lane
   * - ``egress_in_rsp_valid``, ``_opcode``, ``_uqid``
     - in
     - 1, 3, 12
     - west
     - Snoop response lane
   * - ``egress_out_*``
     - out
     - as ``egress_in_*``
     - east
     - The slice's egress registers, one per lane
   * - ``host_snp_valid``, ``_addr``, ``_uqid``
     - in
     - 1, 40, 12
     - channel
     - Snoop, from the transport register's copy for the slice's column. The valid is set only in the slice that
       the snoop's address selects (address bits 2 to 0 equal to the slice number)
   * - ``host_rsp_valid``, ``_opcode``, ``_cqid``, ``_uqid``
     - in
     - 2, 6, 24, 24
     - channel
     - Both H2D response slots, sent to all eight slices in the same cycle, as the snoop
   * - ``vote_ready``
     - out
     - 16
     - channel
     - Level per tag: closing seen, no Pending entry of the tag, no abort requested
   * - ``vote_abort_snoop``
     - out
     - 16
     - channel
     - Level per tag: abort requested by a snoop, held until the tag's outcome
   * - ``vote_abort_conflict``
     - out
     - 16
     - channel
     - Level per tag: abort requested by a conflict, held until the tag's outcome
   * - ``outcome_commit``
     - in
     - 16
     - channel
     - One-cycle pulse per tag. Several tags at once are allowed
   * - ``outcome_abort``
     - in
     - 16
     - channel
     - One-cycle pulse per tag. Several tags at once are allowed
   * - ``credit_count``
     - out
     - 7
     - channel
     - Entries returned in this cycle, 0 to 64
   * - ``credit_pending``
     - out
     - 1
     - channel
     - The slice holds a Committed, Evicting or Orphaned entry
   * - ``request_own``, ``_evict``, ``_data``, ``_rsp``
     - out
     - 1 each
     - channel
     - Pulse: one more message is ready in that lane
   * - ``grant_own``, ``_evict``, ``_data``, ``_rsp``
     - in
     - 1 each
     - channel
     - Pulse: one slot granted in that lane
   * - ``scan_clk``
     - in
     - 1
     - channel
     - Shift clock of the slice's group
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - channel
     - Test controls
   * - ``scan_in``
     - in
     - 8
     - channel
     - Chain inputs
   * - ``scan_out``
     - out
     - 8
     - channel
     - Chain outputs, tied low until stitching

The slot rules at the boundary are these. When the slice's grant input register for a lane is set in cycle ``g``, the
slice puts its oldest message of that lane into its own egress register of that lane in cycle ``g+1``, replacing the
empty slot passing by. The link merge ensures that the slot is empty. The slice pulses ``request_X`` exactly once for
each message of lane ``X``, when the message (with its data, in the data lane) is ready to leave at a grant. If the
message is withdrawn before its grant (a DirtyEvict whose line a snoop has taken), the slice leaves the granted slot
empty. The pipelines and budgets behind these ports are given in Specification, Pipelines and Specification, Budgets.
