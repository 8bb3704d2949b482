=====================================
Alphecca-TRC ports and registers
=====================================

The tile register cache holds the 64 most recently used tiles of one core's
matrix unit. A tile is 1 KB, kept as 16 rows of 512 bits, and its name is a
10-bit number within the save area. The issue side looks tile names up on the
dispatch port and receives a slot number for each, then sends whole operations
on the request port, naming a slot and a start row for each of the A, B and C
reads and the result write. The cache answers hit or replay in the next cycle,
streams the rows of a hit operation to the engine in the east and writes the
engine's result rows back. Tiles that miss are filled from L2, and dirty tiles
that are evicted are spilled to a writeback buffer that drains to L2. An APB
slave holds the save-area base, the enable and the error log.

This document gives everything that is seen at the block's ports. The design
behind it is described in *Alphecca-TRC specification*.

Signalling
==========

Every port except APB and scan is synchronous to the rising edge of ``clk``.
APB is synchronous to the rising edge of ``pclk``. A handshake with a valid and
a ready transfers at a rising edge at which both are 1. No output depends on
an input in the same cycle. Every ready output comes straight from a
register, so its value in a cycle is fixed at the edge that starts the
cycle.

When the block drives a valid, it keeps the valid and its payload stable until
the transfer. The block does not rely on the same rule from its neighbours. It
samples an input only at an edge where that input transfers, so the issue
queue may change or withdraw a request or a lookup that has not transferred.

Edges are named after the transfer that starts a sequence. A lookup transfers
at edge D0 and the next edges are D1, D2 and so on. A request transfers at E0,
and E1 to E6 follow. "The cycle after D1" is the clock period that begins at
D1.

The bank count is the sizing parameter ``NUM_BANKS``, 4 as built and 2
allowed. Row ``r`` of any tile is held in bank ``r % NUM_BANKS``. Bank numbers
show at the ports only through timing and the error log.

Dispatch port
=============

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 20 46

   * - Port
     - Dir
     - Width
     - Budget outside
     - Meaning
   * - ``dsp_valid``
     - in
     - 1
     - input 360 ps
     - A lookup is offered.
   * - ``dsp_name``
     - in
     - 10
     - input 360 ps
     - Tile name to look up.
   * - ``dsp_ready``
     - out
     - 1
     - output 315 ps
     - A lookup offered in this cycle will be taken.
   * - ``dsp_rsp_valid``
     - out
     - 1
     - output 315 ps
     - One cycle per lookup, carrying its slot.
   * - ``dsp_rsp_slot``
     - out
     - 6
     - output 315 ps
     - Slot that now holds the looked-up tile.
   * - ``dsp_rel_valid``
     - in
     - 1
     - input 360 ps
     - Release one pending use of a slot.
   * - ``dsp_rel_slot``
     - in
     - 6
     - input 360 ps
     - Slot whose count the release lowers.

Dispatch sends one lookup for every use of a tile, so every operation makes
four lookups, for A, B, C and the result, also when it names one tile for
several uses. The four lookups of one operation are four transfers in a row,
with no lookup of another operation between them, and they may go back to
back. Lookups of different operations may follow without a gap. Dispatch
finishes every group of four that it has begun, also when the operation is
squashed in the meantime, and then releases its uses. The block counts lookups
in groups of four from the end of a core reset, and so knows where each
operation's lookups end.

Lookup
------

A lookup transfers at D0 when ``dsp_valid`` and ``dsp_ready`` are both 1. It
is carried out and answered at D1, so ``dsp_rsp_valid`` is 1 with
``dsp_rsp_slot`` in the cycle after D1. ``dsp_rsp_valid`` is 1 for exactly
that one cycle per lookup and 0 in every other cycle. A new lookup may
transfer at D1, so with ``dsp_ready`` held high one lookup is answered in
every cycle.

On a hit, when some valid slot holds the name, that slot's pending-use count
rises by one at D1. On a miss the victim slot is allocated at D1. Its tag takes
the name, it becomes valid and not filled, its count becomes 1 and its fill
starts. If the victim held a dirty tile, that tile is first spilled to a
writeback entry, and the new tile is filled only after the spill has read all
16 rows. A tile is dirty once the last result row of an operation that writes
it has been written, and a newly allocated tile is clean. A lookup sees every
tag that earlier lookups wrote, so a name looked up twice in a row is
allocated once and hit the second time.

The fill takes the tile from the newest writeback entry holding the same tile
address, if there is one, and otherwise requests it from L2. The source is
chosen when the fill and writeback units take the allocation, and an entry
chosen then is kept for the fill even if it drains to L2 in the meantime. A
slot filled from a writeback entry is clean. Whichever way it is filled, the
slot's data are those of the newest version of the tile.

The victim is chosen among eligible slots. A slot is eligible when it is
invalid, or when it is valid and filled with a count of 0, no spill of its
tile under way and no result write outstanding. The victim is the least
recently used eligible slot. Every lookup makes the slot it hits or allocates
the most recently used, and nothing else changes that order. Reset and the
flush's invalidation make every lower-numbered slot older than every higher
one, so invalid slots always come before valid ones, the lowest-numbered
first. After reset the first lookups that miss take slots 0, 1, 2 and so on.

The victim offered to a lookup that transfers at D0 is registered at D0. It is
chosen among the slots that were eligible after the edge before D0, leaving
out the slot that the lookup answered at D0 hits or allocates. Two lookups
that transfer in consecutive cycles therefore never take the same slot, and a
miss right after a hit on the offered victim takes another slot. A slot whose
count falls to 0 at edge t can be offered to a lookup that transfers at t + 1
or later. After a release sampled at t that is t + 2, because the count falls
one edge after the release is sampled.

``dsp_ready`` is registered. The value registered at edge X, which holds in
the cycle after X, is 1 only when all of the following hold, and 0 otherwise:

* the core is not in reset,
* ``CTRL.enable`` was 1 in the cycle before X and no flush is running after
  X, or one to three lookups of the current group of four have transferred
  by X,
* at least one slot is eligible for the next victim in the sense above, after
  the edge before X and leaving out the slot that the lookup answered at X
  touched, and at least two are if a lookup transfers at X,
* at least one writeback entry was free after the edge before X, counting
  entries reserved for spills,
* no more than two fills or spills that lookups have started are still waiting
  after X to be taken by the fill and writeback units (they take one only
  while two fill jobs and two writeback entries are free),
* every count after X is 125 or less,
* the lookup answered at X, if there is one, neither hit nor allocated the slot
  that was offered to it as victim.

Two lookups can be in flight when ``dsp_ready`` is registered, one being
compared and one transferring at X, and the limits leave room for both. So
``dsp_ready`` never depends on the name offered, and a lookup that transfers
always completes. A miss always takes the offered victim, so by the last
condition ``dsp_ready`` is 0 for one cycle after every miss is answered.
Lookups that hit other slots can transfer in every cycle, and two misses in
consecutive cycles are followed by two cycles in which no lookup transfers.

Release
-------

A release is sampled at any rising edge at which ``dsp_rel_valid`` is 1, and
lowers the count of ``dsp_rel_slot`` at the next edge. Releases have no ready
and are never refused, also while ``dsp_ready`` is 0. The issue queue sends
one release for each use of a squashed operation that has not transferred on
the request port, so squashing never waits behind a stalled lookup. A use
whose lookup has been answered can be released at once, and the uses of the
group that are still to be looked up are released as their answers come.
Releases are ignored while the core is in reset.

Counts
------

Each slot has a 7-bit pending-use count. It rises by one for each lookup that
hits or allocates the slot. It falls by one for each release, for each read
stream of an accepted operation that has issued the read of its last row (one
for each of A, B and C that name the slot), and when the last result row of an
operation that writes the slot has been written. Several changes that take
effect at one edge add up, and the sum is held between 0 and 127, so a wrong
release cannot wrap a count. A release of a slot whose count is 0 is an
integration error and leaves the count at 0. If such a release takes effect at
the edge at which the slot is allocated, the two cancel and the count after
that edge is 0, so the new use is not counted.

For a read stream the count falls at edge L - 4, where the stream's last row
is on the engine port in the cycle after edge L.

Each use that the issue queue holds must be backed by a count. An operation on
the request port may name only slots that dispatch returned for its own
lookups and that have not been released. A replayed operation keeps its counts
and may be sent again.

Request port
============

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 20 46

   * - Port
     - Dir
     - Width
     - Budget outside
     - Meaning
   * - ``req_valid``
     - in
     - 1
     - input 360 ps
     - An operation is offered.
   * - ``req_ready``
     - out
     - 1
     - output 315 ps
     - An operation offered in this cycle will be taken.
   * - ``req_a_name``, ``req_b_name``, ``req_c_name``, ``req_w_name``
     - in
     - 10 each
     - input 360 ps
     - Tile name of A, B, C and the result tile.
   * - ``req_a_slot``, ``req_b_slot``, ``req_c_slot``, ``req_w_slot``
     - in
     - 6 each
     - input 360 ps
     - Slot of each operand, as dispatch returned it.
   * - ``req_a_row``, ``req_b_row``, ``req_c_row``, ``req_w_row``
     - in
     - 4 each
     - input 360 ps
     - Start row of each operand.
   * - ``rsp_valid``
     - out
     - 1
     - output 315 ps
     - One cycle per request, in the cycle after it transfers.
   * - ``rsp_hit``
     - out
     - 1
     - output 315 ps
     - 1 when the operation is accepted, 0 when it replays.

A request transfers at E0 when ``req_valid`` and ``req_ready`` are both 1.
``rsp_valid`` is 1 in the cycle after E0, with ``rsp_hit`` giving the outcome,
and 0 in every cycle that does not follow a transfer. ``rsp_hit`` is
meaningful only while ``rsp_valid`` is 1.

Order between operations
------------------------

The block cannot see program order, so the issue queue keeps it. An
operation may transfer on the request port only at or after the edge that
ends the hit response of every older operation that conflicts with it on a
tile. Two operations conflict on a tile when one of them writes it and the
other reads or writes it. The issue queue may use ``rsp_hit`` in the cycle in
which it is shown to offer the younger operation, which then transfers at E1
of the older one and already sees it accepted. A younger operation that
transfers at the edge that ends the older one's replay would otherwise miss
the older one's pending write, or let its own write overtake the older one's
read. Operations that do not conflict may be sent in any order.

Hit and replay
--------------

An operation hits when each of its four operands passes these checks against
the slot that it names:

* the slot is valid and its tag holds the operand's name,
* the slot's fill has finished,
* for A, B and C only, no operation accepted earlier still has a result row to
  write to that slot.

If every operand passes, ``rsp_hit`` is 1 and the operation is accepted. If
any operand fails, ``rsp_hit`` is 0 and the operation replays. Nothing in the
block changes, no count moves and the issue queue sends it again later.

The checks use the slot state as it is just after E0, including every change
made at E0. A tag allocated or invalidated at E0, a fill that finishes at E0,
and a result write that ends at E0 are all seen. A request that transfers at
the edge at which its slot is allocated sees the new name, but the new tile's
fill has not finished, so it replays whichever name it carries. Of two
requests that transfer in consecutive cycles, the first is accepted at the
second one's E0 and its result write counts from that edge, so the second
replays if it reads the slot that the first one writes.

One operation may name the same slot for several operands, the result tile
included. An operation that writes a slot it also reads is accepted normally,
because its own result rows are written only after all its reads.

Accepted operations
-------------------

For an accepted operation the A, B and C streams each send the 16 rows of
their tile on the engine port, starting at the start row and wrapping, so the
A stream sends rows ``a_row``, ``a_row + 1`` and so on modulo 16. The
operation's 16 result rows are expected on the result input in the same order,
starting at ``w_row``.

Operations stream in the order they were accepted. The streams of an
operation begin in the cycle after the previous operation's last read has
been issued, so reads of consecutive operations follow without a gap. A
stream sends one row per cycle while its bank is free. When the start rows of
A, B and C fall in three different banks, the three streams never meet and an
operation's reads take 16 cycles. Start rows in the same bank are legal. When
two streams want one bank in a cycle, A goes before B and C, and B before C,
and the stream that loses waits a cycle. With a steady supply of hitting
operations whose start rows fall in different banks, and an engine that
returns results, one operation is accepted every 16 cycles (every 32 with two
banks).

Latency of a hit
----------------

The table follows one operation that hits while the block is otherwise idle.
Its start rows fall in three different banks.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Cycle after edge
     - Seen at the ports
   * - (before E0)
     - ``req_valid`` and ``req_ready`` are 1, the request transfers at E0.
   * - E0
     - ``rsp_valid`` and ``rsp_hit`` are 1.
   * - E1 to E5
     - Nothing. The rows are read and corrected inside the block.
   * - E6
     - ``eng_a_valid``, ``eng_b_valid`` and ``eng_c_valid`` are 1 with each
       stream's start row.
   * - E7 to E21
     - The other 15 rows of each stream, one per cycle.

The first rows therefore reach the east edge six cycles after the request
registers. The result rows may come back at any time after the first row has
gone out.

An operation that is accepted while no earlier operation has reads left takes
its first read commands straight from the request register. In that first
cycle it leaves a bank to a fill row, a spill read or a result row that wants
the same bank, and the stream that meets one of them starts a cycle later. The
six-cycle latency holds when none of them meets the operation's first reads.

``req_ready``
-------------

``req_ready`` is registered. The value registered at edge X is 1 only when all
of these hold, and 0 otherwise:

* the core is not in reset,
* no accepted operation is waiting after X for the reads of the one before it,
* no request transferred at X, or no accepted operation still has reads to
  issue after X,
* fewer than four accepted operations have result rows left to write after X,
  and fewer than three if a request transferred at X,
* no fill row or spill read has waited ``NUM_BANKS`` cycles in a row for a
  bank.

An accepted operation that cannot start its reads at once waits in a register
of one entry, and the second and third conditions keep a second operation
from arriving while that register may be taken. The fourth bounds the
operations whose result rows are still expected. The last holds back new
operations while a fill or spill that has waited too long is served, so that
fills and spills cannot starve.

On an idle block requests can transfer in two consecutive cycles. While an
operation reads, one more request can transfer, and it waits in the register
if it hits. A request that replays while an operation reads can be sent again
two cycles later. Requests are taken and answered while ``CTRL.enable`` is 0
too. With every slot invalid they replay.

Engine port
===========

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 20 46

   * - Port
     - Dir
     - Width
     - Budget outside
     - Meaning
   * - ``eng_a_valid``, ``eng_b_valid``, ``eng_c_valid``
     - out
     - 1 each
     - output 405 ps
     - One row of the stream is present in this cycle.
   * - ``eng_a_row``, ``eng_b_row``, ``eng_c_row``
     - out
     - 4 each
     - output 405 ps
     - Row index within the tile.
   * - ``eng_a_data``, ``eng_b_data``, ``eng_c_data``
     - out
     - 512 each
     - output 405 ps
     - Row data, corrected.
   * - ``eng_a_uerr``, ``eng_b_uerr``, ``eng_c_uerr``
     - out
     - 1 each
     - output 405 ps
     - Some word of the row was uncorrectable or poisoned.
   * - ``eng_res_valid``
     - in
     - 1
     - input 405 ps
     - A result row is offered.
   * - ``eng_res_ready``
     - out
     - 1
     - output 405 ps
     - A result row offered in this cycle will be taken.
   * - ``eng_res_data``
     - in
     - 512
     - input 405 ps
     - Result row data.
   * - ``eng_res_err``
     - in
     - 1
     - input 405 ps
     - The result row is bad and is stored poisoned.

Row outputs
-----------

Each of ``eng_a_valid``, ``eng_b_valid`` and ``eng_c_valid`` is 1 for one
cycle per row, and the row outputs have no ready, so the engine takes every
row as it comes. Each port carries the rows of the accepted operations in
acceptance order, 16 rows per operation in the order given above. The three
ports run independently. After a bank conflict, row ``i`` of B can come a
cycle after row ``i`` of A. Row, data and error outputs are meaningful only
while their valid is 1.

A single-bit error in a word is corrected before the row goes out. When a
word is uncorrectable, or was stored poisoned, the port's ``uerr`` is 1 and
that word's data is passed as stored, without correction.

Result input
------------

A result row transfers when ``eng_res_valid`` and ``eng_res_ready`` are both
1. The engine returns exactly 16 result rows for every accepted operation, in
acceptance order, and for each operation in row order from its ``w_row``. A
result row may transfer at the edge that ends the cycle in which the
operation's first row is on the row ports, or later, and the engine may pause
between rows. Rows wait in a result queue of five rows. ``eng_res_ready`` is
registered, and the value registered at edge X is 1 exactly when the core is
not in reset and the queue holds at most four rows after X, counting a row
that transferred at X and leaving out a row written at X. A result row that is sent while no accepted operation is waiting for one
is an integration error, and what follows is undefined.

A row with ``eng_res_err`` set is stored poisoned. It later reads out with
``uerr`` set and drains to L2 with ``l2_spill_err`` set.

The block writes one result row per cycle. It takes the oldest queued row
whose operation has issued every read and whose bank is left free by the
streams, the fill rows and the spill reads. Queued rows are therefore written
out of order, but of two queued rows for the same slot and row the older is
always written first, because they share a bank. The write order shows at the
ports only in timing.

L2 port
=======

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 20 46

   * - Port
     - Dir
     - Width
     - Budget outside
     - Meaning
   * - ``l2_req_valid``
     - out
     - 1
     - output 450 ps
     - A fill request is offered.
   * - ``l2_req_ready``
     - in
     - 1
     - input 450 ps
     - L2 takes the request.
   * - ``l2_req_addr``
     - out
     - 42
     - output 450 ps
     - Tile address of the fill, physical address bits 51 to 10.
   * - ``l2_fill_valid``
     - in
     - 1
     - input 450 ps
     - A fill row is offered.
   * - ``l2_fill_ready``
     - out
     - 1
     - output 450 ps
     - A fill row offered in this cycle will be taken.
   * - ``l2_fill_data``
     - in
     - 512
     - input 450 ps
     - Fill row data.
   * - ``l2_fill_err``
     - in
     - 1
     - input 450 ps
     - The fill row is bad and is stored poisoned.
   * - ``l2_spill_valid``
     - out
     - 1
     - output 450 ps
     - A spill row is offered.
   * - ``l2_spill_ready``
     - in
     - 1
     - input 450 ps
     - L2 takes the spill row.
   * - ``l2_spill_addr``
     - out
     - 42
     - output 450 ps
     - Tile address of the spill, physical address bits 51 to 10.
   * - ``l2_spill_data``
     - out
     - 512
     - output 450 ps
     - Spill row data, corrected.
   * - ``l2_spill_last``
     - out
     - 1
     - output 450 ps
     - The row is row 15, the last of its tile.
   * - ``l2_spill_err``
     - out
     - 1
     - output 450 ps
     - Some word of the row was uncorrectable or poisoned.

A tile address is ``{BASE, name}``, the 32-bit save-area base register
followed by the 10-bit tile name. A fill request takes the base at the moment
its slot is allocated. A writeback entry takes its address when the victim is
chosen and keeps it until it has drained.

Fill
----

The block sends a fill request for each allocation that does not forward from
the writeback buffer, in allocation order. A request goes out as soon as the
fill unit has taken the allocation, also while the slot's old tile is still
being spilled. ``l2_req_valid`` stays 1 with a stable address until
``l2_req_ready`` is 1. At most four fill requests are outstanding, counting
from the request's transfer to the transfer of its 16th row.

L2 returns the 16 rows of each fill in order, row 0 first, and returns the
fills in the order of their requests. A row transfers when ``l2_fill_valid``
and ``l2_fill_ready`` are both 1, and a row may transfer at the same edge as
its request. ``l2_fill_ready`` is registered. The fill rows cross the bank
area in two halves, so in the cycle after a row transfers ``l2_fill_ready``
is 0, and the port takes at most one row every other cycle. Otherwise it
is 1 in two cases:

* No fill request is offered or outstanding. A row that arrives then is an
  integration error. It is taken and dropped.
* The oldest fill that is not finished comes from L2, its request has been
  offered, the spill of its slot's old tile has read all 16 rows, it still has
  rows to come, and the bank of its next row can take a row.

A bank can take a row once the fill row in its staging register has had its
write command. So into an otherwise idle block the port takes a row every
other cycle with four banks, and with two banks rows alternately two and four
cycles apart, row 15 44 cycles after row 0.

So ``l2_fill_ready`` stays 0 while a fill from the writeback buffer runs ahead
of the L2 fill, while the slot's old tile is still being spilled, and after a
fill's 16th row until its rows have all been written into the banks. A row
with ``l2_fill_err`` set is stored with every word poisoned.

Spill
-----

The writeback buffer holds four tiles. Entries drain to L2 in the order in
which their victims were chosen, each as its 16 rows in order from row 0, and
an entry begins to drain only after its spill has written all 16 rows into
the buffer. A row transfers when ``l2_spill_valid`` and ``l2_spill_ready`` are
both 1. The block can offer a row in every cycle. ``l2_spill_addr`` is the same
for the 16 rows of an entry, and ``l2_spill_last`` is 1 on row 15 only. Data
are corrected, and ``l2_spill_err`` is 1 for a row in which some word was
uncorrectable or poisoned. Entries are freed in the order they were reserved,
each once its row 15 has transferred and no fill that chose it still has rows
to read.

Order between spills and fills
------------------------------

L2 must return, for each fill request, the data of every spill of that tile
address whose row 15 transferred at an edge before the request transferred.
The block makes this enough. While any writeback entry holds a tile address,
a fill for that address forwards from the newest such entry and sends no
request. It sends a request for an address only at an edge after the row 15 of
every earlier spill of that address transferred.

Clocks, resets and scan
=======================

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 20 46

   * - Port
     - Dir
     - Width
     - Budget outside
     - Meaning
   * - ``clk``
     - in
     - 1
     - period 0.900 ns
     - Core clock for every port except APB.
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - Core reset, active low, shared with the issue queue, L2 interface
       and engine.
   * - ``pclk``
     - in
     - 1
     - period 10 ns
     - APB clock, asynchronous to ``clk``.
   * - ``presetn``
     - in
     - 1
     - asynchronous
     - APB reset, active low.
   * - ``scan_en``
     - in
     - 1
     - shift mode
     - Scan shift enable. 0 in functional mode.
   * - ``scan_in``
     - in
     - 17
     - shift mode
     - Scan chain inputs. Chains 0 to 15 are on ``clk``, chain 16 on
       ``pclk``.
   * - ``scan_out``
     - out
     - 17
     - shift mode
     - Scan chain outputs.

In shift mode both clocks run at 10 ns and ``scan_en`` is 1. Scan ports have
no function in functional mode and ``scan_en`` must be 0 there. The chains are
stitched after placement, so in the RTL ``scan_out`` is 0 and ``scan_in`` is
not read.

Each reset pin goes through a two-flop synchronizer in its own clock domain,
and the block is reset synchronously from the synchronizer's output. A reset
therefore needs its clock running. Hold ``rst_n`` low for at least four
``clk`` cycles and ``presetn`` for at least four ``pclk`` cycles.

APB port and registers
======================

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 20 46

   * - Port
     - Dir
     - Width
     - Budget outside
     - Meaning
   * - ``apb_psel``
     - in
     - 1
     - input 4 ns
     - Slave selected.
   * - ``apb_penable``
     - in
     - 1
     - input 4 ns
     - Access phase.
   * - ``apb_pwrite``
     - in
     - 1
     - input 4 ns
     - 1 for a write.
   * - ``apb_paddr``
     - in
     - 12
     - input 4 ns
     - Byte address.
   * - ``apb_pwdata``
     - in
     - 32
     - input 4 ns
     - Write data.
   * - ``apb_prdata``
     - out
     - 32
     - output 4 ns
     - Read data.
   * - ``apb_pready``
     - out
     - 1
     - output 4 ns
     - Ends the access phase.
   * - ``apb_pslverr``
     - out
     - 1
     - output 4 ns
     - The access failed and had no effect.

The port follows APB with wait states and error response, on the rising edge
of ``pclk``. An access has a setup phase (``apb_psel`` 1, ``apb_penable`` 0)
and an access phase (both 1) that lasts until ``apb_pready`` is 1.
``apb_pready`` is 1 only in the last cycle of an access phase.
``apb_prdata`` is meaningful in that cycle for a read, and ``apb_pslverr`` in
that cycle for any access.

The registers live in the core clock domain. Each access crosses to it and
back through a request and acknowledge handshake, so every access has wait
states. The access completes one ``pclk`` cycle after the acknowledge has
fallen again on the APB side. The number of wait states is not fixed, and the
master must wait for ``apb_pready``. In simulation over a sweep of the phase
between the clocks, with both at their functional periods, an access phase
took at most eight ``pclk`` cycles, and the first access after ``presetn``
rises took up to nine. An access that is on the bus when the slave leaves
reset is carried out as a normal access.

Register map
------------

Addresses are byte addresses of 32-bit registers. An access to any other
address, including one with ``apb_paddr[1:0]`` not zero, completes with
``apb_pslverr`` 1. Such a read returns 0 and such a write has no effect.
Unused bits read 0 and ignore writes. A write to a read-only register is
ignored and completes without error.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 12 54

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - CTRL
     - RW
     - 0x00000000
     - Bit 0 enable.
   * - 0x004
     - STATUS
     - RO
     - 0x00000001
     - Bit 0 idle, bit 1 flushing.
   * - 0x008
     - BASE
     - RW
     - 0x00000000
     - Save-area base, physical address bits 51 to 20.
   * - 0x00C
     - ECC_CORR
     - RW
     - 0x00000000
     - Bits 15 to 0, rows read with a corrected word.
   * - 0x010
     - ECC_UNCORR
     - RW
     - 0x00000000
     - Bits 15 to 0, rows read with an uncorrectable word.
   * - 0x014
     - ECC_LAST
     - RO
     - 0x00000000
     - The last error event.
   * - 0x018
     - ECC_INJECT
     - RW
     - 0x00000000
     - Error injection into the next row written.

CTRL
----

Setting ``enable`` starts lookups. ``dsp_ready`` can be 1 from the cycle
after the core-side write, which is before the APB access completes.
Clearing ``enable`` starts a flush, described below. Writing 0 while
``enable`` is already 0 does nothing. Writing 1 while a flush runs sets the
bit at once, but the flush still runs to its end and lookups start only after
it, and ``STATUS.idle`` is not set at the end of the flush. Clearing it again
before that flush ends starts no second flush, and ``STATUS.idle`` is set at
its end.

STATUS
------

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Bit
     - Name
     - Meaning
   * - 0
     - idle
     - ``enable`` is 0, no flush is running, no fill is outstanding and the
       writeback buffer is empty. An entry leaves the buffer only after L2
       has accepted its last row and no fill still reads it. Every slot is
       then invalid and clean.
   * - 1
     - flushing
     - A flush is running.

BASE
----

BASE holds physical address bits 51 to 20 of the save area. It can be written
only while ``STATUS.idle`` is 1. A write at any other time completes with
``apb_pslverr`` 1 and leaves BASE unchanged. Reads are always allowed.

ECC_CORR and ECC_UNCORR
-----------------------

Each counts decoded rows, and saturates at 0xFFFF. ECC_CORR counts rows with at
least one corrected word, ECC_UNCORR rows with at least one uncorrectable
word, and a row with both counts in both. A row counts once for each time it
leaves a decoder: each read of a bank row by a stream or a spill, each
writeback buffer row forwarded to a fill, and each buffer row drained to L2.
A drain row that the buffer reads a second time, because ``l2_spill_ready``
held the port, counts once. Poisoned words decode as uncorrectable and are
counted every time they are read. Any write clears the register. Rows decoded
at the edge of the clearing write count in the new value.

ECC_LAST
--------

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Bits
     - Name
     - Meaning
   * - 7:0
     - syndrome
     - Syndrome of the reported word.
   * - 10:8
     - word
     - The lowest-numbered word of the row with an event.
   * - 14:11
     - row
     - Tile row.
   * - 20:15
     - location
     - Slot for a bank event, ``{entry, row}`` for a writeback buffer event.
   * - 23:21
     - source
     - Bank number, from 0 to ``NUM_BANKS - 1``, or 4 for the writeback
       buffer.
   * - 24
     - uncorrectable
     - The row had an uncorrectable or poisoned word.
   * - 31
     - valid
     - An event has been logged since reset.

Every decoded row that has a corrected or uncorrectable word is an event and
overwrites ECC_LAST. When several decoders report at one edge, an
uncorrectable event is logged ahead of a corrected one, and among events of
one kind the lowest source number wins. Only a core reset clears ECC_LAST.

ECC_INJECT
----------

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Bits
     - Name
     - Meaning
   * - 0
     - arm
     - Inject into the next row written to the target, then clear.
   * - 1
     - target
     - 0 for a bank write (result or fill row), 1 for a writeback buffer
       write (spill row).
   * - 4:2
     - word
     - Word of the row, 0 to 7.
   * - 11:5
     - first bit
     - Bit of the word's 72-bit code word to flip. 0 to 63 are data bits,
       64 to 71 are check bits 0 to 7. Values from 72 flip nothing.
   * - 18:12
     - second bit
     - Second bit to flip, used when ``double`` is 1.
   * - 19
     - double
     - Flip the second bit as well.

The bits are flipped after encoding, so the stored row carries the error and
every later read of it sees it. The row chosen is the first one whose write
command is issued after the core-side write of ECC_INJECT. A row written
while the APB access is still under way may or may not be the one. When two
bank writes are issued at one edge, the lower-numbered bank takes the
injection. A buffer injection goes to the next spill row written into the
buffer. ``arm`` clears when the injection is done, and a new write to
ECC_INJECT replaces an armed one. A write that takes effect at the same edge
as the injection it replaces leaves the new value armed.

Error correction
================

Each 64-bit word of a row has 8 check bits of a (72,64) Hsiao code. The
check bits are the XOR of the code columns of the data bits that are 1. The
column of data bit ``j`` is an 8-bit value:

* for ``j`` from 0 to 55, the ``j``-th of the 56 sets of three check bits,
  taken in lexicographic order of their bit numbers ({0,1,2}, {0,1,3} and so
  on up to {5,6,7}), so data bit 0 has 0x07, bit 1 has 0x0B, bit 2 has 0x13,
  bit 6 has 0x0D and bit 55 has 0xE0,
* for ``j`` from 56 to 63, 0x1F rotated left by ``j - 56`` within 8 bits
  (0x1F, 0x3E, 0x7C, 0xF8, 0xF1, 0xE3, 0xC7, 0x8F).

Check bit ``k`` has the column ``1 << k``. The syndrome is the stored check
bits XOR the check bits computed from the stored data. A zero syndrome is a
good word. A syndrome equal to a column is a single error, which is corrected
and reported as corrected. Any other syndrome is uncorrectable, which covers
every double error.

A poisoned word is stored with check bits equal to the encoding of its data
XOR 0x03, so it reads back with syndrome 0x03, whatever its data, and counts as
uncorrectable.
Words are poisoned when they come from a fill row with ``l2_fill_err``, from a
result row with ``eng_res_err``, or when they were uncorrectable when read for
a spill or for a fill from the writeback buffer. An error is therefore never
turned into good data. Words in error are not scrubbed, and a stored word
keeps its error until it is written again.

One more flipped bit in a poisoned word gives the syndrome 0x03 XOR that
bit's column, and when this equals a column the word decodes as a single
error and loses its poison. This is the limit of a fixed pattern. A flip of
check bit 0 or 1, or of data bits 0 to 5 (whose columns hold check bits 0 and
1), decodes as a corrected check bit. A flip of a data bit whose column holds
only one of check bits 0 and 1 gives the column of another data bit, which
the decoder then flips. In every such case the word leaves as corrected,
without its error flag.

Flush and context change
========================

Clearing ``CTRL.enable`` runs a flush. From the cycle after the core-side
write, ``STATUS.flushing`` is 1. ``dsp_ready`` is 0 from then on, unless the
last operation's group of four lookups is still open. Lookups then go on under
the usual conditions until the group's fourth lookup has transferred, and no
lookup of the next operation is taken. A lookup that transfers at that edge or
earlier completes normally. The block goes on taking requests and releases
throughout the flush, which runs in three steps:

#. Drain. The block waits until the open group of lookups has ended, no
   lookup is in flight, every count is 0, no fill or spill is waiting or under
   way, and no accepted operation has a read or a result row left.
#. Write back. It spills every dirty slot to the writeback buffer,
   lowest-numbered first and one each cycle while the transfer queue has
   room. The slots stay valid.
#. Settle. It waits until those spills have read all their rows and the
   writeback buffer has drained to L2 and is empty, with the last row of
   every entry accepted by L2. An entry that L2 holds back with
   ``l2_spill_ready`` keeps the flush waiting, however long.

It then invalidates every slot at one edge and makes lower-numbered slots
older again. At that edge ``STATUS.flushing`` returns to 0 and
``STATUS.idle`` becomes 1. A request that transfers at that edge or later
replays. Because the drain waits for fills too, a fill started for a slot
whose use has been released finishes before the flush goes on.

The flush waits for the counts, so the issue queue must run or release every
operation it holds. An operation whose lookups had begun when the enable
cleared gets all four of them, since the APB write can land between any two,
and so it can always be requested or released. Software changes context by
clearing ``enable``, waiting for ``STATUS.idle``, writing BASE and setting
``enable`` again. Since idle waits for every fill and for every buffer entry to
reach L2, no fill or buffer entry of the old context is left to serve a
lookup in the new one.

Resets
======

The two clock domains are reset independently. The core domain is "in reset"
from the ``clk`` edge at which the synchronized ``rst_n`` first acts until the
edge at which it releases. That is two or three ``clk`` edges after the pin
changes. The APB slave is in reset in the same way from ``presetn`` on
``pclk``.

Core reset alone
----------------

A core reset clears every tag, count, stream, queue, fill request and
writeback entry, and returns CTRL, BASE, ECC_CORR, ECC_UNCORR, ECC_LAST and
ECC_INJECT to their reset values. STATUS reads 0x00000001 after it. Data in the
banks and in the writeback buffer are not cleared, and no slot or entry holds
them any more.

While the core is in reset, every core port refuses transfers, and the
outputs are these:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Output
     - Value during core reset
   * - ``req_ready``, ``dsp_ready``, ``l2_fill_ready``, ``eng_res_ready``
     - 0
   * - ``rsp_valid``, ``dsp_rsp_valid``, ``l2_req_valid``, ``l2_spill_valid``
     - 0
   * - ``eng_a_valid``, ``eng_b_valid``, ``eng_c_valid``
     - 0

These outputs are 0 from the first edge at which the core is in reset.
``rsp_hit`` counts only while ``rsp_valid`` is 1. A release sampled at
an edge at which the core is in reset is dropped. A transfer in the two or
three cycles between the fall of ``rst_n`` and the reset taking effect is lost
with the rest of the state. The neighbours share ``rst_n``, so they are in
reset too.

The APB slave keeps running. An APB access whose setup phase the slave
samples (the ``pclk`` edge with ``apb_psel`` 1 and ``apb_penable`` 0) while
the core is in reset, before ``rst_n`` rises, completes with ``apb_pslverr`` 1
and ``apb_prdata`` 0 and has no effect. The core side keeps telling the APB
side that it is in reset until the APB side has seen it and no access is
pending, so even a short core reset is seen, and an access that the core side
refused is never carried out after the reset.

The APB side learns of a core reset through a synchronizer, so an access that
is under way when the core reset acts has two outcomes. When the reset acts
32 ns or more before the ``pclk`` edge at which the access completes, the
access completes with ``apb_pslverr`` 1 and ``apb_prdata`` 0. When it acts
closer to that edge, up to about three ``pclk`` cycles, the access can
complete normally with ``apb_pslverr`` 0, and a read then returns the value
from before the reset. These windows were measured in simulation over a sweep
of the reset's timing. In both cases the core-side access took place before
the reset or not at all, and the reset returns every register to its reset
value, so every register reads its reset value after the core reset ends and
no write survives it.

An access whose setup phase is sampled after ``rst_n`` rises, up to four
``pclk`` cycles later, may complete either way. One that completes normally
takes effect after the reset. From the fifth rising ``pclk`` edge after
``rst_n`` rises, accesses complete normally.

After the core reset ends, ``req_ready``, ``eng_res_ready`` and
``l2_fill_ready`` are 1 from the first edge at which the core is out of
reset, and a transfer in that first cycle is taken normally. A request then
replays, because every slot is invalid. CTRL.enable is 0 after the reset, so
``dsp_ready`` stays 0 until a write sets it, and rises in the cycle after the
core-side write at the earliest.

APB reset alone
---------------

``presetn`` resets only the APB slave. While the slave is in reset
``apb_pready`` is 0, so no access completes, and ``apb_pslverr`` is 0. The
core domain and its registers keep running and keep their values. An access
cut short by ``presetn`` either completes on the core side or has no effect
there. A cut write leaves its register with the old value or the new one,
never any other.

The master may start an access in the first cycle after ``presetn`` rises. It
sees wait states until the slave leaves reset and the core side acknowledges,
and then completes normally. This first access can take one access-phase
cycle more than later ones. ``apb_pready`` and ``apb_pslverr`` are 0 from the
first ``pclk`` edge at which the APB slave is in reset.

Requests that meet
==================

These are the cases in which two requests can meet on one slot, address or
resource, with the outcome of each.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Lookup and release of one slot that take effect at one edge
     - Both apply. The count becomes ``count + 1 - 1``, held between 0 and
       127.
   * - Allocation of a slot and a release of it whose count is 0 (an
       integration error) at one edge
     - They cancel, and the count after the edge is 0.
   * - Lookup and the end of a read stream or a result write on one slot
       at one edge
     - Both apply, by the same rule.
   * - Two lookups of one name in consecutive cycles
     - The first allocates or hits, the second hits the same slot. Two
       lookups never allocate one slot.
   * - Two misses in consecutive cycles
     - They take different slots. ``dsp_ready`` is then 0 for two cycles.
   * - Lookup that hits the slot offered as victim
     - The hit stands, and the next lookup gets another victim.
       ``dsp_ready`` is 0 for one cycle after the hit is answered.
   * - Lookup that transfers at the edge after the write that clears
       ``enable``
     - It completes, and the flush waits for it.
   * - Write that clears ``enable`` between two lookups of one operation
     - The remaining lookups of that operation are taken, under the usual
       conditions of ``dsp_ready``, and then lookups stop. The flush waits
       for them and for the operation to run or be released.
   * - A slot's count at its maximum
     - ``dsp_ready`` is 0 while any count is 126 or more, so the two
       lookups that can be in flight never take a count past 127. The slot
       is not eligible as a victim while its count is above 0.
   * - Younger operation that conflicts on a tile with an older one that
       replays
     - The issue queue may not send it before the older one's hit (see
       Order between operations). The block itself does not detect it.
   * - Clearing ``enable`` while a writeback entry waits on
       ``l2_spill_ready``, or while a fill for a released slot is still
       outstanding
     - ``STATUS.idle`` stays 0 and BASE writes are refused until L2 has
       accepted the entry's last row and the fill has finished.
   * - Request naming a slot whose tag is allocated or invalidated at E0
     - The check sees the new tag and the unfinished fill, so the request
       replays whichever name it carries.
   * - Request naming a slot whose fill finishes at E0
     - The fill counts as finished.
   * - Request reading a slot that an accepted operation writes
     - Replay until the last result row of that operation is written,
       including when that operation was accepted at the same edge E0.
   * - Request writing a slot that an earlier operation still reads
     - Accepted. Its result rows are written only after its own reads,
       which follow every read of earlier operations.
   * - Two operations writing one slot
     - Both accepted, once the issue queue has seen the older one hit (see
       Order between operations). For any one row the older operation's
       result is written first, so the newer one stays.
   * - Two queued result rows for one slot and row
     - The older is written first.
   * - Result rows, fill rows and spill rows wanting one bank that the
       streams leave free
     - A fill row goes first, then a spill read, then a result row. Only
       timing shows it.
   * - Read streams of one operation wanting one bank
     - A goes before B and C, and B before C. The other waits a cycle.
   * - First reads of an operation that starts from the request register,
       and a fill row, spill read or result row wanting the same bank
     - The fill row, spill read or result row goes first, and the stream
       starts a cycle later.
   * - Allocation of a tile that is still being spilled from its old slot
     - The fill waits until the spill has written all 16 rows to the
       writeback entry, then forwards from it.
   * - Fill forwarding from an entry that is draining to L2
     - Both go ahead. The entry is freed only after its drain and every
       fill from it have finished.
   * - Two writeback entries with one tile address
     - A fill forwards from the newer. They drain in order, so L2 ends with
       the newer data.
   * - Fill request and the last spill row of the same tile address
     - Never at one edge. The request follows the spill's row 15.
   * - Fill row and its own fill request at one edge
     - Both transfer, and the row is taken.
   * - Fill row while no fill request is outstanding (an integration
       error)
     - The row is taken and dropped.
   * - Write of BASE while ``STATUS.idle`` is 0
     - ``apb_pslverr`` 1, BASE unchanged.
   * - Setting ``enable`` while a flush runs
     - The flush finishes first. Lookups start after it, and
       ``STATUS.idle`` is not set.
   * - Request that transfers at the edge at which the flush invalidates
       the slots
     - It replays.
   * - ECC_INJECT write and a write command of its target at about the
       same time
     - The injection goes to the first row written after the core-side
       write of ECC_INJECT.
   * - ECC_INJECT write at the edge at which an armed injection is taken
     - The armed injection is made, and the new value stays armed.
   * - Clearing write of ECC_CORR or ECC_UNCORR and a decoded error at one
       edge
     - The register holds the number of rows decoded at that edge.
   * - Several error events at one edge
     - Each counts. ECC_LAST takes an uncorrectable one first, then the
       lowest source.
   * - APB access as the core reset strikes
     - ``apb_pslverr`` 1 and ``apb_prdata`` 0 when the reset acts 32 ns or
       more before the completing edge. Closer to it the access can
       complete normally. Registers read their reset values afterwards.
   * - Release and the start of a core reset
     - A release sampled at an edge at which the core is in reset is
       dropped.
   * - APB access as the APB reset strikes
     - No completion. The register holds the old or the new value.
