==============================
Alphecca-TRC specification
==============================

The tile register cache (TRC) keeps the 64 most recently used tiles of one
core's matrix unit beside the engine. A tile is 1 KB, stored as 16 rows of 64
bytes (512 bits), and its architectural home is a save area in memory behind
L2. The cache has 64 slots of one tile each, so it holds 64 KB of data, in
four row-interleaved banks. Row ``r`` of the tile in slot ``s`` is held in
bank ``r % 4`` at bank address ``{s, r[3:2]}``.

An operation reads its A, B and C tiles and writes one result tile, all 16
rows of each, every stream starting at a row of its own and wrapping. The three
read streams move through the banks one row per cycle. When their start rows
fall in three different banks they use three banks in every cycle and never
meet, and the fourth bank takes a result row of an earlier operation. In
steady state the cache therefore does four row accesses per cycle and
completes one operation's reads and one operation's writes every 16 cycles.

Two ideas come from *Use-Based Register Caching with Decoupled Indexing*
(J. Adam Butts and Guri Sohi, ISCA-31, 2004), from its sections "Decoupled
Indexing" and "Use-Based Victim Selection". The slot is assigned when a tile
is allocated at dispatch and travels with the operation, and each slot stores
the full tile name, so the hit check at the request is one compare against one
tag. Each slot also keeps a pending-use count, and only slots whose count is
zero can be chosen as victims, least recently used first.

The design is one flat sign-off level, ``trc``, with 25 SRAM macros on a
cost-reduced ASAP7 stack that ends at M7. The synthesis run of the current RTL
gives 89,809 cells, against the requirements' estimate of about 80,000 (see
`Sizing`_). It runs at 1.11 GHz (900 ps). Keeping it flat avoids a block
boundary inside the six-cycle read pipeline and a split of the 3% IR-drop
budget between levels.

What the ports and registers do, cycle by cycle, is given in *Alphecca-TRC
ports and registers*. This document explains how the design does it and why
its sizes are what they are.

Operation
=========

Dispatch and allocation
-----------------------

Dispatch sends each use of a tile (A, B, C or the result) to the dispatch
port, in program order, with the four uses of one operation as four transfers
in a row. The tag unit counts lookups in groups of four from reset, so it
knows where an operation's lookups end. The
lookup registers at D0 and is compared with all 64 tags in the next cycle. On
a hit the slot's pending-use count rises by one. On a miss the victim slot is
allocated. Its tag takes the new name, its count becomes 1 and a transfer is
queued that spills the old tile if it was dirty and then fills the new one.
Either way the slot number is registered at D1 and returned.

The victim is kept in a register and recomputed in every cycle. It is the
least recently used slot among the eligible ones, which are the invalid
slots and the valid slots with a zero count and no fill, spill or result write
in progress. Recency is a 64 by 64 age matrix (2,016 flops, one per pair of
slots). Every lookup makes the slot that it hits or allocates the most recent.
Reset and the flush's invalidation set the matrix so that lower-numbered slots
are older, so an empty cache fills from slot 0 upwards, and invalid slots are
always older than any slot used since.

The victim register is loaded from next-state eligibility. Each cycle it
takes the least recently used of the slots that were eligible after the last
edge, leaving out the slot that the lookup being compared in that cycle hits
or allocates, so that slot is never offered to the lookup in the next cycle.
This is the fix for DR1 (see *Alphecca-TRC design review*), where a victim one
cycle old gave the A and B misses of the first operation the same slot. The
plan also allowed a simpler fix, a one-cycle wait after a lookup that touched
the offered victim. On its own that wait comes a cycle late, because the
lookup that follows has already transferred when the touch is known
(*Alphecca-TRC protocol models*, section "Rules that the models fixed").

``dsp_ready`` is registered and must not depend on the name offered, since the
name arrives 360 ps into the cycle. It is therefore high only when any lookup
could complete, whatever its name. Two lookups can be under way when it is
computed (one being compared and one transferring), so it needs two eligible
slots when a lookup transfers, a free writeback entry, room for two more in
the transfer queue, and no count above 125. A count therefore never passes
127, however many operations share one tile, and a shared slot stays
protected while any use is pending. We keep the plan's one-cycle wait
after a lookup that hit or took the offered victim as well. Every miss takes
the victim, so two misses in consecutive cycles are followed by two idle
cycles. Operations whose four lookups all miss can still be dispatched one
every eight cycles, well inside the 16 of their reads. Releases have their
own valid and slot and are never refused, so an operation that is squashed
before the request port takes it gives its counts back even while lookups
stall (DR5).

Each lookup that allocates puts one transfer (slot, whether to spill, the old
and new names) into a four-entry queue in the tag unit. The queue sends a
transfer only in the cycle after the back end's ready was seen high, so every
transfer it sends is taken, and it keeps them in order, so a victim's spill is
always ahead of any later fill of the same tile. The back end is ready while
two fill jobs and two writeback entries are free, which covers the lookup in
flight.

Requests, hit and replay
------------------------

The issue queue sends the whole operation on the request port, with a name,
slot and start row for each of the four operands. In the input cycle each
operand's slot is decoded and the tag name at that slot is selected, and the
selected name is registered at E0 beside the request. A tag written at the
same edge is bypassed into that register. In the next cycle only the name
compares, the dynamic state of the slot (valid and filled, and for reads no
result write outstanding) and a four-way AND remain, and the result leaves on
``rsp_hit`` in that cycle. This arrangement is the fix for DR8 and is derived
under `Timing budgets`_.

A hit means the operation is accepted. It enters a one-entry wait stage at E1
and its streams start as soon as the previous operation's reads have all been
issued. A replay means that nothing happened. No count moves, and the issue
queue sends the operation again later, still holding its counts. An operand
replays when its slot holds another name, when its fill has not finished, or,
for A, B and C, when an earlier accepted operation still has result rows to
write to that slot. That last rule keeps a read from overtaking a write of the
same tile. A write cannot overtake an earlier read, because an operation's
results are written only after its own reads, which follow every read of
earlier operations.

Both rules hold only among accepted operations. An operation that replays is
not accepted, and a younger operation that conflicts with it on a tile could
transfer at the edge that ends the replay and pass the checks. The block
cannot see program order, so the request port states the issue queue's duty
(*Alphecca-TRC ports and registers*, section "Order between operations"). A
younger operation that conflicts with an older one on a tile, where one of the
two writes it, may transfer only at or after the edge that ends the older
one's hit response.

Read streams and the bank schedule
----------------------------------

Each stream reads one row per cycle, rotating through the banks. The table
shows an operation with start rows 0, 1 and 2 for A, B and C.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Cycle
     - Bank 0
     - Bank 1
     - Bank 2
     - Bank 3
   * - 0
     - A row 0
     - B row 1
     - C row 2
     - free
   * - 1
     - free
     - A row 1
     - B row 2
     - C row 3
   * - 2
     - C row 4
     - free
     - A row 2
     - B row 3
   * - 3
     - B row 4
     - C row 5
     - free
     - A row 3

The free bank moves by one every cycle, so over 16 cycles each bank is free
four times and 16 bank cycles are left for result rows, fills and spills. A
bank that the streams leave free goes to a staged fill row first, then to a
spill read, then to a queued result row. Start rows in the same bank are
legal. A wins a bank over B and C, and B over C. The stream that loses waits
one cycle, which puts it one row behind and out of the way for the rest of the
operation, so a conflict costs one or two cycles.

The scheduler issues the next operation's first bank commands in the cycle
after the last read command of the current one, so operations follow without
a gap. An operation accepted while nothing reads takes its first commands
straight from the request register, which is what makes the first row leave
at E6. Its streams are known too late in that cycle for the other choices, so
in that one cycle they yield to a fill row, spill read or result row that
wants the same bank. The six-cycle latency therefore holds only when none of
those meets the first reads. Each read command is registered at E1 and carries
the port (A, B, C or spill), slot and row with it down the bank pipeline, so
that the row arrives at the port chain labelled with its destination.

Result writes
-------------

The engine returns exactly 16 result rows for each accepted operation, in
acceptance order, and they wait in a result queue in the east region. Each
cycle the scheduler writes the oldest queued row whose operation has issued
all its reads and whose bank is free. Two rows for the same slot and row share
a bank and an order, so the older of them always goes first. Each accepted
operation holds one of four write descriptors (result slot, start row, rows
written) until its 16th result row is written, and ``req_ready`` falls before
a fifth operation could be accepted.

Written in arrival order, result rows would lose a bank cycle at every change
of phase between operations. Take operation 1 with A, B, C and W in banks 0,
1, 2 and 3, and operation 2 in banks 1, 2, 3 and 0. During operation 2's
reads the free bank sequence is 0, 1, 2, 3, while operation 1's result rows
arrive for banks 3, 0, 1, 2, so the head row never finds its bank free. With
exactly 16 free bank cycles in every 16-cycle window, a lost slot never comes
back and throughput settles near 19 cycles per operation (DR2). Four
consecutive result rows of one operation fall in four different banks, so a
queue of four rows always holds a row for the free bank. The queue holds five
rows, one more, because ``eng_res_ready`` is registered and an entry freed by
a write is refilled a cycle late. With four rows and a registered ready,
operations settled near 16.6 cycles at phase changes in simulation.

Fill, spill and the writeback buffer
------------------------------------

A transfer from the tags names a slot, whether to spill it and the spilled
tile's name, and that the slot is to be filled with the new tile's name (a
flush transfer only spills). The back end takes transfers in the order they
were made.

A spill reserves a writeback entry as the transfer is taken, under the tile
address ``{BASE, name}``, and reads the slot's 16 rows from the banks in cycles
that the streams leave free. Spill reads are issued at most once every two
cycles over all banks together, because each row leaves its bank in two
256-bit halves on the spill chain, the low half in the cycle after E4 and the
high half in the cycle after that. One spill is read at a time, in reservation
order. Each read takes the lowest-numbered free bank that still has an unread
row of the tile, and that bank's lowest unread row, so the rows are read out
of order. The writeback buffer re-encodes each row and writes it at
``{entry, row}``, so the drain still sends them in row order. Only after the
spill has read all 16 rows is the slot filled.

Fills run as four jobs in allocation order. A job takes the base when its slot
is allocated, and chooses its source as the transfer is taken: the newest
writeback entry with the same 42-bit tile address, counting entries that are
only reserved, or L2 otherwise. A job moves rows only after the spill of its
slot's old tile has read all 16 rows, and a job that forwards also waits until
its entry holds all 16 rows (DR3). The next job starts only after the current
one's 16 write commands have issued. Up to four L2 fill requests are
outstanding, sent in job order ahead of the rows. Fill rows cross the bank
span as 256-bit halves, two cycles a row, and each bank assembles a row in a
fill staging register before the fill write command. The L2 fill port
therefore takes at most one row every other cycle. A slot filled from the
buffer is clean, because that entry still drains to L2.

A forwarding fill holds its entry from the transfer until it has read row 15.
Entries are freed in order, each once it has drained, no forward from it is
outstanding and none starts in that cycle. The buffer's macros are
single-port, and each cycle they serve a spill write first, then a forward
read, then a drain read. A drain row that finds the L2 output register still
full is dropped with the read behind it, and the drain starts again from that
row, which keeps the drain at one row per cycle without a skid buffer.

Entries drain to L2 in the order they were reserved, 16 rows each at up to one
row per cycle. Each entry keeps the tile address it took at spill time, so a
later change of BASE cannot redirect it (DR6). The one rule asked of L2 is
that a fill request returns the data of every spill of that tile whose last
row L2 accepted before the request. The cache never sends such a request at
the same edge as that last row, because while the entry exists the fill
forwards from it.

A fill row or spill read that has waited ``NUM_BANKS`` cycles in a row for a
bank holds back acceptance of the next operation (``req_ready`` falls), so
that between operations every bank becomes free for it and it cannot starve.

Error correction and poison
---------------------------

Every 64-bit word carries 8 check bits of a (72,64) Hsiao code, so a row
carries 64 check bits. The code columns are given in *Alphecca-TRC ports and
registers*, section "Error correction". Each bank encodes its own write data,
so the write buses carry 512 bits and not 576, and the writeback buffer has
its own encoder and decoders. Bank rows are corrected between E3 and E4.
Buffer rows are corrected when they are read for a drain or for a fill.

A word that a decoder finds uncorrectable is marked poisoned, and the flag
travels with the word through every path that decodes and encodes again:
spill into the buffer, fill from the buffer, and drain. A poisoned word is
encoded with its check bits XOR 0x03, which decodes as uncorrectable again.
The syndrome is then 0x03 whatever the data. Fixed check bits would not do,
since their syndrome would depend on the data and about 28% of words would
decode as good or corrected.
Row error bits leave on ``eng_a_uerr``, ``eng_b_uerr``, ``eng_c_uerr`` and
``l2_spill_err`` and arrive on ``eng_res_err`` and ``l2_fill_err``. An error
is therefore never turned into good data (DR4). We do not scrub, and a word in
error keeps its error until it is written again.

A poisoned word is a double error by construction, so one more bit flip in it
gives an odd syndrome. If that syndrome equals a column, the decoder corrects a
bit and reports the word as corrected, and the poison is lost. This is the
usual limit of SEC-DED against three errors, and *Alphecca-TRC ports and
registers*, section "Error correction", lists the flips that do it for the
fixed pattern 0x03. Tests must not inject into poisoned rows.

The injection register flips one or two chosen bits of the next row written
into a bank or into the buffer, after encoding. The testbench reaches every
decoder through it without reaching inside the design.

Flush and context change
------------------------

Clearing the enable starts a flush in the tag unit. Lookups stop at the end
of the current operation's group of four. If the enable clears after one to
three of its lookups, ``dsp_ready`` keeps its usual conditions until the
fourth has transferred, because an operation with only some of its slots can
never be requested, its counts would never reach zero, and the flush would
never end. Software cannot choose the cycle, since APB is asynchronous to
dispatch. The flush first waits until the group has ended, no lookup is in
flight, every count is zero, no slot waits
for its fill or spill, the transfer queue is empty and the back end is idle
(no accepted operation, no result row outstanding, no fill or spill queued or
running). Zero counts alone are not enough, because a fill still outstanding
for a released slot would then land on a slot that the flush has invalidated.
It then queues a spill of every dirty slot, one per cycle and lowest-numbered
first, and marks each clean as its spill is queued. Last it waits until the
spills have finished, the back end is idle and the buffer has drained, and
then invalidates every slot at once, restores the age order and returns to
idle. A lookup that transferred in the cycle the enable fell still completes,
and the flush waits for it.

The save-area base can be written only while idle, and a write at any other
time fails with ``apb_pslverr`` (DR6). Software changes context by clearing
the enable, waiting for idle, writing the base and setting the enable again.
Setting the enable during a flush does not cut it short. It takes effect when
the flush ends, lookups resume, and the idle status is not set. Idle is set
only once no fill is outstanding and every buffer entry has drained, with its
last row accepted by L2. An entry of the old context left in the buffer would
otherwise serve a fill of the same name under the new base.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 17 17 48 18

   * - Unit
     - Module
     - Contents
     - Cells (estimate)
   * - Request and replay
     - ``trc_request``
     - Slot decode and tag-name select ahead of the request register,
       request register, compares, hit and replay
     - 4,000
   * - Tags
     - ``trc_tags``
     - 64 tags (name, valid, filled, dirty, spill), pending-use and
       write-outstanding counts, lookup, age matrix, victim register,
       transfer queue, flush sequence
     - 15,000
   * - Scheduler
     - ``trc_scheduler``
     - A, B and C streams, result-row choice, fill and spill bank cycles,
       per-bank command registers, write-descriptor queue
     - 4,000
   * - Bank (four)
     - ``trc_bank``
     - Four data and one check macro, write encoder, result and fill staging,
       raw row register, SEC-DED correction, corrected row register, spill
       hold register
     - 8,500 each
   * - Port chains
     - ``trc_port_chain``
     - A, B, C and spill buses past every bank, E5 registers
     - 3,000
   * - Engine side
     - ``trc_engine_port``
     - E6 output registers, result input register, result queue
     - 5,000
   * - Fill
     - ``trc_fill``
     - L2 fill requests (up to four outstanding), fill register, fill bus
       halves
     - 2,000
   * - Writeback buffer
     - ``trc_writeback``
     - Two data and three check macros, spill encoder, drain and forward
       decoders, entry addresses, forwarding
     - 7,000
   * - Registers
     - ``trc_apb``, ``trc_regs``
     - APB slave on ``pclk``, handshake crossing, registers and error log on
       ``clk``
     - 1,500

The estimates total about 75,500 cells before placement buffers and hold
cells. The synthesis run of the current RTL gives 89,809 cells in all, 24,315
of them registers, as `Sizing`_ lists. The row ECC modules
(``trc_row_encode``, ``trc_row_decode``, built from ``trc_secded_enc`` and
``trc_secded_dec``) are shared by the banks and the writeback buffer. SRAMs,
clock gates and synchronizers sit behind the wrappers ``trc_sram_256x128``,
``trc_sram_256x64``, ``trc_sram_64x256``, ``trc_sram_64x28``,
``trc_clock_gate`` and ``trc_sync``. The top module ``trc`` only connects the
units.

The units talk through a few narrow interfaces:

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - From
     - To
     - What passes
   * - Request
     - Scheduler
     - The accepted operation (four slots and start rows), combinational
       between E0 and E1. The scheduler answers with a registered ready.
   * - Tags
     - Request
     - Tag names, the tag written this edge (for the bypass), and per-slot
       read and write permission, all registered.
   * - Tags
     - Fill and writeback
     - One transfer per allocation or flush spill (slot, spill and its
       name, fill and its name).
   * - Scheduler, fill, writeback
     - Tags
     - Stream ends, write ends, fill done and spill done pulses, and the
       back end's ready, free-entry, idle and empty levels.
   * - Scheduler
     - Banks
     - One command per bank, registered at E1 (read with port, write,
       fill write, injection, slot, row).
   * - Engine side and fill
     - Banks
     - Result rows (512 bits) and fill halves (256 bits) into each bank's
       staging registers.
   * - Banks
     - Port chains
     - Corrected rows at E4 with their port and row, spill halves.
   * - Registers
     - All
     - Enable, base and injection settings out, status and error events in.

Read pipeline
=============

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Edge
     - Register
     - Place
   * - E0
     - Request, with the selected tag names
     - West edge, beside the request pins and the tags
   * - E1
     - Accepted operation and first bank commands
     - West region
   * - E2
     - Address, enables and write data captured by the SRAM
     - At each macro
   * - E3
     - Raw row, 512 data and 64 check bits
     - The bank's pin channels
   * - E4
     - Corrected row with its port, row and error flags
     - The bank, beside the middle channel
   * - E5
     - Port chain
     - Midway along the middle channel
   * - E6
     - Engine row output
     - East edge

The first row reaches the east edge at E6, six cycles after the request
registers. That is the requirement, with no stage to spare. There is no
central crossbar. Each of the A, B, C and spill buses runs the length of the
middle channel and passes every bank, and each bank puts its corrected row
onto a bus through a multiplexer at its own position, so no bank row travels
on its own wires to a crossbar. A read command carries its port, so the bank
knows which bus to drive at E4. The spill bus leaves each bank as two halves,
the low half from the E4 register in the cycle after E4 and the high half from
a 256-bit hold register in the cycle after that.

Each stage's budget is derived under `Timing budgets`_.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 20 8 18 14 40

   * - Macro
     - Count
     - Size (um)
     - Area (um2)
     - Use
   * - ``fakeram_256x128``
     - 16
     - 16.72 by 84.00
     - 22,472
     - Bank data, four per bank, 128 bits (two words) each
   * - ``fakeram_256x64``
     - 4
     - 16.72 by 42.00
     - 2,809
     - Bank check bits, one per bank
   * - ``fakeram7_64x256``
     - 2
     - 33.25 by 46.80
     - 3,112
     - Writeback buffer data, 64 rows of 512 bits
   * - ``fakeram7_64x28``
     - 3
     - 14.63 by 6.00
     - 263
     - Writeback buffer check bits, 64 of 84 bits used
   * - Total
     - 25
     -
     - 28,656
     -

All are single-port with one access per cycle, and all their pins lie on one
short edge on M4. A bank macro's read data pins sit in the 37 um of its pin
edge nearest one end, its write data pins in the middle and its address,
enable and clock pins at the far end. Each macro's data pins face a pin
channel, with the read data end toward the middle channel.

A bank row is 512 data bits across the four data macros (words 0 and 1 in
the first, and so on) and 64 check bits in the check macro, all at the same
address. The writeback buffer stores a row at ``{entry, row}`` across both
data macros, and its 64 check bits across the three check macros as bits 0 to
27, 28 to 55 and 56 to 63, with the rest written as zero.

The two ``fakeram7`` macros of the buffer ship without a usable simulation
model, so the project writes its own models of all four macros. A model gives
read data after the edge that captured ``ce_in`` high and ``we_in`` low, and
holds it until the next access. The SRAM timing views exist only at the
typical corner, so sign-off derates them by 10%, and every figure below that
rests on them is an estimate.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 12 14 16 58

   * - Clock
     - Period
     - Shift period
     - Domain
   * - ``clk``
     - 0.900 ns
     - 10 ns
     - Everything but the APB slave
   * - ``pclk``
     - 10 ns
     - 10 ns
     - APB slave, asynchronous to ``clk``

There are two modes. In ``func`` both clocks run at their own periods and
``scan_en`` is 0. In ``shift`` both run at 10 ns and ``scan_en`` is 1. The
clocks stay asynchronous to each other in both modes, and each scan chain
stays within one clock.

Every flop has a synchronous reset or none, because ASAP7 has no scan flop
with an asynchronous reset. Datapath registers (rows, staging, queues, data
halves) have no reset. ``rst_n`` and ``presetn`` each pass a two-flop
synchronizer (``trc_sync``) in their own domain, and the synchronizer's output
is that domain's reset. The synchronizer flops are scanned, and no chain ends
on a synchronizer's first stage.

``rst_n`` is the core's reset, shared with the issue queue, the L2 interface
and the engine. It clears every tag, count, stream, queue and writeback entry
and every register behind APB. ``presetn`` resets only the APB slave. The
valid and ready outputs of the core domain are gated with the synchronized
reset, so they fall in the first cycle of a reset, and no port accepts a
transfer while the logic behind it is in reset.

An APB access reaches the registers through a four-phase handshake. The APB
side raises a request and holds address, write flag and data stable. The core
side synchronizes the request, performs the access, and raises an acknowledge
with the read data and error held stable. The APB side synchronizes the
acknowledge, takes the read data and drops the request, and the core side
drops the acknowledge when it sees that. The access completes one ``pclk``
cycle after the APB side sees the acknowledge fall.

The core side also sends a core-in-reset level to the APB side through a
synchronizer, and the APB side echoes it back. After a core reset the core
side keeps the level high until the echo has come back and no request is
pending, so a short reset is always seen, and the request synchronizer on the
core side leaves reset at 1, so a request held over the reset is refused
rather than carried out later. While it waits for the acknowledge, the APB
side fails an access only on a reset indication sampled at least one ``pclk``
period after it raised the request. After the acknowledge it fails the access
on any indication that it sees before completing. An access that a core reset
meets late can therefore still complete without error, as *Alphecca-TRC ports
and registers* gives in section "Core reset alone", but never with a write
that survives the reset. During an APB reset the echo reads 1, so the core
side is not held by a slave that cannot answer. ``apb_pready`` and
``apb_pslverr`` are gated with the APB reset. Only these levels cross between
the domains. Every multi-bit value that crosses is held stable while its level
is up, so it is sampled a full synchronizer delay after it settled.

Clock gates (the kit's integrated clock gate behind ``trc_clock_gate``, test
enable on ``scan_en``) gate the raw and corrected row registers, the staging
registers, the port chain and engine output registers, the result queue and
the buffer's registers. A gated register that has a reset gets the reset in
its gate's enable. In shift mode ``scan_en`` opens every gate.

A clock gate's enable must settle before the gate's own clock, which arrives
about 150 ps ahead of the registers below it, so an enable straight from an
input port loses that much of the port's budget. The L2 fill port therefore
has a port register (see `L2 port register`_). Two ports still drive a clock
gate enable through one or two gates: ``eng_res_valid`` opens the gate of
the result queue entry that it writes, and ``l2_spill_ready`` the gate of the
buffer's output register. A port register there would cost every result row
or every drained row a cycle, and both paths meet sign-off's timing, though
the result queue's gate enable is among the tightest paths of the block.
The table gives the worst setup slack of each port's paths into a clock gate
enable and into its other registers, in mode ``func`` on the hand-off layout
of run21 (whole sign-off run signoff_run25).

.. list-table::
   :header-rows: 1

   * - Port
     - Clock gate enables
     - Slack at SS
     - Slack at FF
   * - ``eng_res_valid``
     - result queue entries (``u_engine_port.g_entry[*].u_gate``)
     - 9.9 ps
     - 188.5 ps
   * - ``l2_spill_ready``
     - buffer output register (``u_writeback.u_out_gate``)
     - 68.7 ps (40.3 ps to the check bits)
     - 229.7 ps (190.7 ps to ``out_last``)
   * - ``l2_fill_valid``
     - none (handshake registers and the port register's valid bit)
     - 56.4 ps
     - 285.5 ps

L2 port register
----------------

A row from L2 is taken into a port register in every cycle in which one can
be accepted (``l2_fill_ready`` high and the head job waiting for L2 rows),
and a valid bit records whether ``l2_fill_valid`` was high. The fill register
takes the row from there in the next cycle. ``l2_fill_valid`` then drives
only the two handshake registers and that valid bit, through one or two
gates. The port's ready pattern is unchanged, and every row from L2 takes
one cycle more to reach its bank.

There are 16 scan chains on ``clk`` and one on ``pclk``. The synthesis run of
the current RTL has 24,315 flops, 124 of them on ``pclk``, so a ``clk``
chain is 1,512 flops long and shifts in about 15 us at 100 MHz. Chains
are stitched by location after the first global placement. ASAP7's scan flop
has only an inverted output, so the chains invert.

Floorplan
=========

Core size
---------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Plan (um2)
     - Synthesis (um2)
   * - 25 macros, from their LEF outlines
     - 28,656
     - 28,656
   * - Flops at the size of their scan twin, 0.3645 um2 each
     - 7,290 (about 20,000)
     - 8,863 (24,315)
   * - Other cells
     - 5,110 (about 55,000 at about 0.093 um2)
     - 7,058 (65,469)
   * - Macros and cells
     - 41,056
     - 44,577
   * - Core at 60% utilization
     - 68,427
     - 74,295

The plan estimated the core at about 68,500 um2, which at 1.5 to 1 is 320 by
214 um. The synthesis run of the current RTL gives the figures in the last
column, and the same derivation then gives about 74,300 um2, or about 334 by
222 um. The flow sizes the core in exactly this way from the netlist that it
places, rounded to whole rows and sites, and the README gives the outline of
the placed design. The utilization stays at 60% to leave room for the buses,
the hold cells and the tree. The outline is also held inside the die-area
goal of the RTL freeze (76,300 um2), so a netlist that has grown since
raises the starting utilization instead of the die. Synthesis itself counts the macros at 28,028 um2,
the area in their timing views, which is a little below their LEF outlines.
The rest of this section keeps the plan's dimensions, which were derived for
the 214 um height.

Placed outline
--------------

The hand-off layout of run21 uses the outline below, read from its DEF. The
goal on ``die_area_um2`` holds the die to 76,300 um2, the outline of the RTL
at its freeze at 60% utilization. The L2 port register that followed the
freeze added about 1,450 cells, which would have made the die 76,754 um2 at
60% (run19 and run20). The floorplan keeps the die inside the goal instead,
with rows and sites rounded down, and the starting utilization is 60.4%. The
core margin is 2.16 um on every side, and the floorplan's utilization is
taken over the core.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Item
     - Size
     - Area
   * - Die
     - 338.256 x 225.450 um, width over height 1.500
     - 76,260 um2
   * - Core
     - 333.936 x 221.130 um
     - 73,843 um2
   * - Utilization at the floorplan
     - 60.4% of the core, macros included
     -
   * - Utilization after placement
     - 63.2%
     -

Macro placement
---------------

The height follows from the bank rows. The 16 data macros form two rows flush
with the north and south core edges, banks 0 and 1 in the north row and banks
2 and 3 in the south row. Two macro heights of 84 um leave a middle channel of
214 - 168 = 46 um between the rows, running west to east (about 54 um at the
height that the synthesized area gives).

Each bank's five macros stand side by side with their long sides upright and
the check macro in the middle. The rows are mirrored top to bottom, so that in
both rows the read data pins lie toward the middle channel and the address
pins toward the core edge. Neighbouring macros are mirrored left to right in
pairs so that their pin edges face a shared pin channel of about 10 um. A row
of ten macros has five such pairs, one of which spans the boundary between
two banks, so a row is 10 x 16.72 + 5 x 10 = 217 um wide. The check macro is
half as tall as the data macros and sits against the core edge. The 17 by 42
um pocket that it leaves opens onto the middle channel and holds part of its
bank's decoder and encoder.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Region
     - West to east
     - Contents
   * - West region
     - 0 to 55 um
     - Request, dispatch and tag logic at mid-height beside their pins,
       scheduler, fill path in the upper half, writeback buffer macros in
       the lower half with their pins toward the spill port logic
   * - Bank span
     - 55 to 272 um
     - Bank macros in two rows, pin channels with the E3 registers, middle
       channel with the E4 registers, decoders, encoders, chain stages and
       the east-west buses
   * - East region
     - 272 to 320 um
     - E6 engine registers, result input register and result queue

The two buffer data macros (33 by 47 um each) stand one above the other in
the lower half of the west region, which leaves a strip of about 20 um
between them and the west edge for the spill port logic and the drain
decoder. The three buffer check macros sit beside them.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 14 36 14 36

   * - Edge
     - Interfaces
     - Pins
     - Layers
   * - West
     - Request, hit and replay, dispatch, L2 fill, L2 spill
     - 1,227
     - M4 and M6
   * - East
     - Engine rows and result
     - 2,069
     - M4 and M6
   * - South
     - APB, clocks, resets, scan
     - 120
     - M5
   * - North
     - None
     - 0
     -

The port groups are placed along their edges in the order of the units behind
them. On the west edge the request and dispatch pins sit at mid-height beside
the tags, the L2 fill pins above them and the L2 spill pins below, beside the
writeback buffer. On the east edge the A, B and C outputs and the result input
spread over the full height. The east edge has 214 / 0.048 = 4,458 M4 tracks
and 214 / 0.064 = 3,343 M6 tracks, so its 2,069 pins use about one track in
four on each layer. The clock enters mid-south, and the APB pins sit on the
south edge in the west half, near the register unit.

The east-west cut
-----------------

The east-west wiring sets this floorplan. A cut upright through the middle of
the bank span, between the western and eastern banks, meets these buses:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Bus
     - Bits
     - Direction
   * - A, B and C read chains (512 data, valid, 4-bit row, error each)
     - 1,554
     - East
   * - Result write bus (512 data, poison, four bank strobes)
     - 517
     - West
   * - Fill bus half (256 data, valid, half, 2-bit bank, 4 poison)
     - 264
     - East
   * - Spill chain half (256 data, valid, half, 4-bit row, 4 poison)
     - 266
     - West
   * - Commands of the two eastern banks and injection settings
     - 50
     - East
   * - Error reports of the two eastern banks
     - 52
     - West
   * - Total
     - 2,703
     -

Horizontal routing is on M2, M4 and M6. The macros block M1 to M4, so M4 runs
only in the middle channel, 46 / 0.048 = 958 tracks. M6 runs over the whole
height, 214 / 0.064 = 3,343 tracks, and the straps with their vias take about
10% of them, which leaves about 3,009. Together that is about 3,967 tracks,
plus some M2 in the channel that the cells mostly use. The buses need 2,703 of
them, about 68%.

With fill and spill crossing at full width, the fill bus would need 523 bits
and the spill chain 525, and the cut about 3,220 tracks, 81% of what is there.
That is about as much as a router can fill on a long parallel bus once vias to
the vertical layers and the clock are counted. We therefore send fill and
spill across the bank span as 256-bit halves, two cycles a row. The L2 fill
port then takes a row every other cycle while a fill runs, and the buffer
still drains to L2 at full rate, because the buffer sits in the west region
beside the spill pins. With M6 straps at the allowed 20% the cut would have
only 3,632 tracks, which is why we first kept them near 10%. The grid as
built takes 16% to hold the static drop, and the buses still route. The floorplan is judged
first at global routing, with the congestion map and overflow recorded, before
detailed routing (DR7).

Power grid and derived technology
=================================

The product drops M8 and M9. A script in the repository derives the
technology at build time from the kit. It removes M8, M9, V7 and V8 from the
technology LEF, and the matching entries from the layer map, the layer RC
settings and the extraction rules, and writes the results under the build
folder. Signals and supplies then share M1 to M7, the router's top layer is
M7, and the block's supply pins and feed points are on M7.

.. list-table::
   :header-rows: 1
   :widths: 12 14 44 30

   * - Layer
     - Direction
     - Use
     - Share of tracks
   * - M1, M2
     - Horizontal
     - Cell rails on every row
     - Rails only
   * - M5
     - Vertical
     - Straps 0.216 um wide, a pair every 2.7 um, over the cells and over the
       macros, where they pick up the macros' M4 supply stripes
     - Over the cells' rails
   * - M6
     - Horizontal
     - Straps 0.288 um wide, a pair every 4.86 um, joining M5 to M7; over
       the writeback check macros and 20 um around them, a further pair
       halfway between each two
     - 18.1% with the wide-metal spacing (20% allowed)
   * - M7
     - Vertical
     - Straps 0.576 um wide, a pair every 5.4 um, with the block supply
       pins and feed points
     - 21% by width, 27.6% with the wide-metal spacing (30% allowed)

The plan began with M6 straps near 10% and M7 near 20%. The flow's static
drop analysis of the routed block then read 3.55% of 0.63 V on VDD, with
the worst cells in the pin channels beside the check macros at the north
edge, so the M6 straps were brought to 16% and the M7 straps widened to 29%
of their tracks, as pairs of 0.576 um every 4.5 um (the kit allows M7 at
most 0.64 um wide). Counted with the wide-metal spacing of each strap, that
M7 share was 33.2%, over the limit.

Sign-off's analysis with the workload's power at TT then placed the worst
drop on the three stacked check macros of the writeback buffer in the west
region: 23.4 mV on VDD, 3.71% of 0.63 V. Each of them draws its Liberty
power at the workload, about 3 mW, plus the customer's 1 mW estimate, so
the stack puts about 12 mW on 300 um2, some thirteen times the block's
average density, and its current spreads to the feed points through M6 and
M7. A solve on that layout with
the grid rebuilt showed where the drop lay: halving the resistance of M6 or
of M7 took a fifth off it, of M5 an eighth, of any via layer almost nothing.
The grid therefore carries twice the M6 metal over the stack and 20 um
around it (kept 10 um inside the core's west edge, where the ports leave on
M6), and the M7 pairs stand 5.4 um apart, which brings the M7 share with the
spacing under 30%. On the same layout the solve gave a third less drop on
VDD with both changes.

We model the package redistribution layer as feed points on the M7 straps in
a 30 um array for each rail, about 11 by 7 points. The macro power is the
customer's estimate with every macro active: 16 x 6 + 4 x 3 + 2 x 4 + 3 x 1 =
119 mW. The cells and wires add an estimated 60 mW, dominated by the clock
and the east-west buses, for about 180 mW, or about 290 mA per rail at
0.63 V. The limit is 3% per rail, 18.9 mV at 0.63 V, and it is all the
block's, because the block is one level. The drop above the feed points
belongs to the chip's budget.

As a check of the M7 pitch, a strap 0.576 um wide covers 9 tracks of
0.064 um, so a pair every 5.4 um covers 18 of every 84 tracks, 21%. A strap
segment between two feed points 30 um apart carries the current of a 5.4 by
30 um strip, about 0.69 mA, and with about 0.69 ohm per um its drop at
mid-span is about 0.69 mA x 30 um x 0.69 ohm/um / 8 = 1.8 mV. That leaves most
of the 18.9 mV to the vias, M6, M5 and the rails, where the sign-off analysis
decides. The macro rows draw about three times the average current density, so
the M5 straps are denser over them.

Two stack checks run on the routed block. The GDS must hold no shape above
M7, and the straps must take at most 30% of M7 tracks and 20% of M6 tracks.

Timing budgets
==============

Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV, a
further 10% derate on the typical-only SRAM views, and clock uncertainty of
30 ps for setup and 8 ps for hold. LVT is the base library, and SLVT is used
on the replay loop and other near-critical paths, within 28% of instances.
The figures below are estimates at SS from the library tables, before
placement. They rest partly on the typical-only SRAM views.

Port budgets
------------

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Interface
     - Outside
     - Inside
     - First or last register
   * - Request and dispatch inputs
     - 360 ps
     - 510 ps
     - Request register with tag select, lookup register
   * - ``req_ready``, ``rsp_*``, ``dsp_*`` outputs
     - 315 ps
     - 555 ps
     - Registers, except ``rsp_hit`` (the replay loop)
   * - L2 fill and spill
     - 450 ps
     - 420 ps
     - Registers at the west edge
   * - Engine rows and result
     - 405 ps
     - 465 ps
     - E6 registers and the result input register
   * - APB
     - 4 ns
     - 6 ns less uncertainty
     - Registers on ``pclk``

The inside figure is the period less the outside budget and the 30 ps of
setup uncertainty. The registers on port paths must lie within 30 ps of the
mean clock arrival.

Replay loop
-----------

``rsp_hit`` must leave in the cycle after the request registers, with 315 ps
taken outside, so 555 ps remain after the request register. In the original
plan the whole check came after the register, and it did not fit:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step, all after the register
     - ps
   * - Clock to output of the request register
     - 55
   * - 6-to-64 slot decode and 64-way select of a 10-bit name, with wire
       across the tags
     - 230
   * - 10-bit compare
     - 60
   * - Four-way AND
     - 30
   * - Output buffer and wire to the west pin
     - 70
   * - Sum, SLVT at SS
     - 445
   * - With 5% OCV, port-register skew and the select's wire spread
     - about 564

We therefore decode the slot and select the tag name in the input cycle, and
register the selected name beside the request name. A tag written at the same
edge is bypassed into that register.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Input cycle, pin to register
     - ps
   * - Input buffer and wire to the decoder
     - 40
   * - 6-to-64 slot decode
     - 60
   * - 64-way one-hot select of a 10-bit name, with wire across the tags
     - 170
   * - Bypass multiplexer for a same-edge tag write
     - 30
   * - Register setup
     - 20
   * - Sum, with 5% OCV and 30 ps of skew
     - about 365
   * - Available (900 - 360 - 30)
     - 510

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Output cycle, register to pin
     - ps
   * - Clock to output of the request register
     - 55
   * - Slot state select (one-hot slot AND 64 state bits, 64-input OR),
       in parallel with the 10-bit compare
     - 130
   * - Four-way AND with the valid
     - 30
   * - Output buffer and wire to the west pin
     - 70
   * - Sum, with 5% OCV, 30 ps of skew and 30 ps for placement
     - about 360
   * - Available (900 - 315 - 30)
     - 555

The tags sit beside the west pins, and this path uses SLVT. Its closure is
shown by the placed and then the signed-off setup timing of ``rsp_*`` in mode
``func`` at SS (DR8).

SRAM read cycle
---------------

Between E2 and E3 the SRAM's access and the wire to the raw register must fit.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - ps
   * - Access, 218 typical, with the 10% derate
     - 240
   * - Buffer at the read data pin and wire to the raw register in the pin
       channel (under 20 um)
     - 30
   * - Register setup
     - 20
   * - Uncertainty
     - 30
   * - Sum
     - 320
   * - Available
     - 900

The cycle has about 580 ps to spare, which also covers an SS access up to
twice the typical figure. The margin depends on the check macro standing with
its bank's four data macros. If the check macros were placed apart, for
example in the west region, each bank's 64 check bits would need up to 250 um
of repeated wire in this cycle and 256 more tracks across the east-west cut,
which has none to give.

Other stages
------------

.. list-table::
   :header-rows: 1
   :widths: 18 52 15 15

   * - Stage
     - Path
     - Estimate
     - Available
   * - D0 to D1
     - Lookup register, 64 name compares, hit or victim select, count
       update, answer register
     - 480 ps
     - 870 ps
   * - Victim
     - Eligibility from the lookup's touched slot, 64-input AND over the
       age matrix, victim register
     - 410 ps
     - 870 ps
   * - E1 to E2
     - Command register in the west region, bank address, 320 um of
       repeated wire to the farthest address pin, fanout to five macros,
       SRAM setup of 55 ps
     - 420 ps
     - 870 ps
   * - E1 to E2 (write)
     - Staging register, Hsiao encoder, poison and injection, wire to the
       write data pins, SRAM setup
     - 360 ps
     - 870 ps
   * - E3 to E4
     - Raw register, up to 60 um to the decoder, syndrome (five levels of
       XOR), match and correct, corrected register
     - 330 ps
     - 870 ps
   * - E4 to E5
     - Corrected register, bank multiplexer onto the chain, up to 110 um to
       the midway register
     - 270 ps
     - 870 ps
   * - E5 to E6
     - Midway register, about 160 um to the east edge
     - 200 ps
     - 870 ps

The command path crosses up to 320 um, because the address pins sit at the far
end of each macro, away from the middle channel. That is further than the 260
um first estimated, and it still fits.

Hold into the SRAMs
-------------------

Every SRAM input needs 50 ps of hold at every corner (the 10% derate on the
typical-only views applies to the macros' delays, not to this check). The
macros have about 3,100 input pins on about 2,900 nets (address, enables and
write data). Most of these nets start at a register, whose inverted output
comes at least 29 ps after its clock at FF. With the SRAM clock on time, such
an input misses hold by about 29 ps before the 6 ps margin and the 5% clock
derate, so buffers would have to add 35 to 50 ps to each net at FF, which is
10,000 to 15,000 delay cells. We therefore take the SRAM clock pins off the
separate macro tree that the tree builder would make and feed them from the
register tree, so that they lead the registers' mean arrival.

The lead has a window at each corner. Hold is bound at FF and setup at SS.

* At FF the lead must not be negative. An SRAM clock that comes after the
  registers needs delay cells at its inputs again, as in release 1.0, whose
  SRAM clocks came 6 to 51 ps late at FF and took 15,000 hold cells at the
  SRAM inputs and the logic ahead of them (run22_layout_census). The lead
  at FF is only about a third of the lead at SS, because the feeds' wires
  keep their delay while the tree's cells speed up (0.3 to 0.44 in run23).
* At SS the lead comes off the paths into the SRAMs. The table above gives
  the command and write-data paths 450 to 510 ps of room before layout, but
  after layout the write data of the check macros and of the east banks
  binds. In release 1.0 those paths kept 15 to 47 ps with the clocks 40 to
  91 ps late, so a lead of 40 ps asks setup repair for up to about 115 ps
  on them. In run23 repair found it, and ten of the 25 macros then kept
  5 to 9 ps at their inputs with leads of 20 to 59 ps. We allow at most
  60 ps. The paths out of the SRAMs gain the lead for setup, and their hold
  at FF (more than 140 ps in run23) is not at risk.
* At SS the lead should be at least 20 ps, so that the FF lead, about a
  third of it, stays clear of zero on the estimate's error of about 10 ps.

The target is 40 ps at SS. ``make check-clock`` holds every SRAM clock pin of
the hand-off database within 20 to 60 ps ahead of the registers' mean at SS
(late arrivals) and within 0 to 60 ps at FF (early arrivals). The lead that a
hold path at FF sees is smaller by the derate on the part of the two clock
paths that they do not share, which is 6 to 19 ps here because a feed leaves
the tree near its root, so an SRAM at the bottom of the FF window still needs
a delay cell at some inputs. Sign-off's hold check judges those paths.

Each SRAM is fed through a chain of one to three buffers of its own, taken
from the register tree at the level above its nearest leaf that lands the
pin nearest the 40 ps lead on the placement's estimate, while keeping at
least 10 ps of lead at FF on that estimate. The first buffer
stands beside the tree cell that it taps, so the tree's nets gain no long
wire. In a chain of two or three the last stands at the SRAM's clock pin and
any other midway, while a single buffer drives the whole wire from the tap.
Legalization then moves them to free sites nearby. In run9 a feed
tapped at the pin hung a long wire on a leaf's input, and that leaf's
registers came 70 ps late.

Hold margin
-----------

Hold repair keeps 6 ps at every endpoint. On release 1.0 the flow's hold at
FF equalled sign-off's to 0.05 ps (11.27 against 11.26 ps), and the timing
views were at most 0.26 ps kinder than the block. The remaining 5 ps are
left for the top, where flat timing with the neighbours' parasitics can read
hold inside a block a few picoseconds worse than the block alone. Release
1.0 kept 10 ps, and the padding after the clock tree, made on estimated
wires, left most endpoints 10 to 35 ps above it once routed.

Clock tree
----------

The clock enters mid-south and is distributed as one register tree, the SRAM
clock pins included. Skew at the port registers must stay within 30 ps (5% of
900 ps is 45 ps, and the lower 30 ps binds). The tree's wires use M5 and M6
with a non-default rule of double width and spacing. Before routing, clock
wires are estimated with M5's resistance and capacitance. The platform's
default of 51 ohm/um for clock wires, against 12 to 20 ohm/um on M4 to M6,
made long clock nets look 20 to 35 ps late after the tree was built, and
hold repair then padded for skew that the routed tree does not have.

The placer puts a clock gate next to its enable logic, which can be 100 um
or more from its registers, and the tree below such a gate then starts with
a long wire. Before the tree is built, every gate more than 20 um from the
centre of its registers is moved to that centre, and the enable path is
repaired with the built tree. The clock tree check (``make check-clock``)
measures the arrival at every register and SRAM clock pin of the hand-off
database at SS and FF.

Threshold voltage after routing
-------------------------------

After the ECO, every SLVT cell outside the clock network goes back to LVT
where the worst setup slack through it stays at least 5 ps, the ECO's last
setup margin, at both corners, and hold, slew and load limits are no worse.
The cells share their footprints, so the wires stay as they are.

Sizing
======

The bank count ``NUM_BANKS`` is 4 as planned and may be 2. Three would need a
modulo-3 row map. At 2 each bank is 512 rows deep in eight data and two check
macros, addressed ``{s, r[3:1]}``. The top address bit, which is slot bit 5,
chooses between the two stacked sets of macros, so the macro count stays 25.
An operation then takes 32 cycles, and the bank logic halves.

The first synthesis sets the parameter to the value whose cell count is
nearest 80,000. The figures below come from the synthesis run of the current
RTL, at both values.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``NUM_BANKS`` = 4
     - ``NUM_BANKS`` = 2
   * - Cells, macros included
     - 89,809
     - 72,438
   * - Distance from 80,000
     - 9,809
     - 7,562
   * - Registers
     - 24,315
     - 19,366
   * - Macros
     - 25
     - 25
   * - Area, macros included (um2)
     - 42,177, of which macros 28,028
     - 39,135, of which macros 28,028
   * - SLVT share of instances
     - 8.3% (28% allowed)
     - 8.3%

At the first synthesis four banks were nearest 80,000, so ``NUM_BANKS`` is 4.
Since the L2 port register was added, two banks come nearer (7,562 cells
away against 9,809), but the parameter was set by the first synthesis, and
with two banks an operation would take 32 cycles where the goal allows 16.
Going to two banks would save 17,371 cells, about 19%, where the
requirements expected about a third. The 89,809 cells lie within the roughly 110,000 synthesized cells that
sign-off fits in one level on ASAP7, and within the specification's ceiling
of 160,000.

Layout cells and power
======================

Release 1.0's layout added 64,955 standard cells to the 89,784 of synthesis
(154,739 after layout). Hold repair made 38,720 of them and setup repair
22,226, and the cells and wires drew 51.87 mW of the 252.43 mW at the
workload (run22_layout_census). Release 1.1 keeps the RTL, outline, pins and
grid of 1.0 and has these targets.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - Target of release 1.1
   * - SRAM clock lead over the registers' mean
     - -111 to -4 ps at SS, -51 to -6 ps at FF
     - 20 to 60 ps at SS, 0 to 60 ps at FF
   * - Hold repair cells
     - 38,720
     - at most 19,360 (half)
   * - Standard cells after layout
     - 154,739 (64,955 added)
     - at most 138,500 (a quarter fewer added)
   * - Power of cells and wires at the workload
     - 51.87 mW
     - lower
   * - Setup and hold, static drop
     - not negative, 2.65% and 2.46% of 0.63 V with TT power
     - not negative, at most 3% of 0.63 V per rail

Protocol models
===============

The protocol of slots, transfers, the writeback buffer, L2 and the flush is a
main job of this block, so it is model-checked in Murphi at the smallest size
at which requests collide. *Alphecca-TRC protocol models* describes the two
models, their sizes, what they leave out and their results.

The message model (section "Message model") holds two slots, three tile
names, three writeback entries, two rows per tile, two L2 fill requests and
two operations of two uses each (a read and the result write), also in runs
whose issue queue never squashes. It checks that a tile has at most one slot, that
counts equal the pending uses, that no slot is reused while a use is pending,
that every read, fill, spill and drain sees the newest copy of its tile, that
drains never put an older copy over a newer one, that a stopped cache holds
nothing that L2 lacks, and that the cache can always drain, also when the
enable clears between the two lookups of one operation. The dispatch
pipeline model (section "Dispatch pipeline model") follows lookups,
transfers and requests cycle by cycle as the RTL builds them, with three
slots, four names, four uses, a count limit of three, a transfer queue of
two, two fill jobs and two writeback entries. It checks the next-state
victim, the ``dsp_ready`` conditions and the transfer queue against the
same ownership properties, and that ``dsp_ready`` can always return. It
leaves out the flush. Both run outside CI with ``make model``, each within
five minutes.

The rules that the models decided are listed with the others under `Decided
rules`_, and each counterexample is repeated as a test of the full design
(section "Counterexamples as tests").

Verification
============

The reference model and the self-checking top-level testbench are written
from *Alphecca-TRC ports and registers*. The bench drives every port through
models of the issue queue, L2 and the engine, and checks every row that leaves
the block against the reference model.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it covers
   * - ``+test=smoke``
     - Reset, enable, the register map, a few lookups and hit operations, and
       one hit on an idle block, which prints ``FIGURE read_latency``
   * - ``+test=workload``
     - Sustained hitting operations with changing start-row phases. Prints
       ``FIGURE op_cycles`` and gives the activity for power.
   * - ``+test=victim``
     - Back-to-back misses from reset, and a hit on the offered victim
       followed by a miss (DR1)
   * - ``+test=evict``
     - Eviction of a dirty tile and its dispatch again under full bank load
       (DR3)
   * - ``+test=random +seed=1``, ``+test=random +seed=2``
     - A small working set over 64 slots with random back-pressure and
       squashes, from two seeds, with stretches in which the issue queue
       sends operations out of order where no tile conflicts
   * - ``+test=ecc``
     - Single and double injected errors on bank and buffer writes, bad
       fill and result rows, and the error log (DR4). Poisoned words whose
       own check bits take all 256 values, on the fill, result, bank spill
       and buffer forward paths (R5)
   * - ``+test=squash``
     - All counts full, releases while ``dsp_ready`` is low, then dispatch
       again (DR5). One tile's count held at 127 while misses must leave its
       slot alone (R4)
   * - ``+test=flush``
     - A refused base write in mid-traffic, flush to idle, base change and
       new traffic with L2 addresses checked (DR6), and the enable set again
       during a flush. Idle held back by a spill or a fill that L2 delays
       (R1), and the enable cleared after one, two or three lookups of an
       operation (R3)
   * - ``+test=bypass``
     - A request in the cycle that its tag is written (DR8)
   * - ``+test=resets``
     - Each reset alone in mid-traffic, an access in the first cycle after
       each reset, and APB accesses as each reset strikes
   * - ``+test=conflict``
     - Start rows in one bank, result rows for one address, fills and
       spills competing with streams, and a replayed writer or reader of a
       tile with a younger operation that conflicts on it (R2)

Every run checks each request against the issue queue's ordering duty
(*Alphecca-TRC ports and registers*, section "Order between operations"), and
the hit or replay in the cycle after it registers. The locked goals hold
``bench_op_cycles`` to at most 16 and ``bench_read_latency`` to at most 6.

RTL freeze
==========

The RTL is frozen at commit dc15bae. The last changes before the freeze came
from the first full layout pass and from a second review of the plan: the
core reset now gates ``l2_req_valid``, so that no port offers a transfer
while the logic behind it is in reset, and lookups are counted in groups of
four, so that a flush always ends (case R3 in *Alphecca-TRC design review*).
Run15 in the record of runs took both through the flow. A later change to the
RTL needs a reason from a report, a review or a failing test, given in its
commit message and in the record of runs.

One such change followed, at commit 6c63b45. The whole sign-off run
signoff_run20 found its worst setup path from ``l2_fill_valid`` into the fill
register's clock gates, its 256-bit selects and the handshake registers, held
only by clocking sixteen port registers late. Rows from L2 now pass a port
register first (see `L2 port register`_), and run19 in the record of runs took
the change through the flow.

Decided rules
=============

These rules were decided where the plan left a gap, first while the design
was specified and then while the RTL was written and the protocol models were
run. Every rule that shows at the ports is also stated, in the form to verify
against, in *Alphecca-TRC ports and registers*. The tables give each rule
with its reason.

Tags and dispatch
-----------------

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Rule
     - Reason
   * - Count changes of one slot at one edge add up: +1 for a hit or an
       allocation, -1 for each release, each read end and the write end. The
       sum is held between 0 and 127, so an unmatched release on a zero
       count leaves 0, also when it meets an allocation of that slot.
     - Several ends can meet a lookup on one slot, and a wrong release must
       not wrap a count.
   * - Releases are registered at the pins and counted one edge after they
       are sampled. Releases sampled during a core reset are dropped.
     - Releases come straight from the pins with 360 ps taken.
   * - The write-outstanding count of the result slot rises at E1 of the
       accepted operation and falls at its write end, adding up on one slot.
       A request that registers at E1 already sees it.
     - A read must not overtake a write of the same tile, also when the two
       requests come back to back.
   * - The hit check uses the slot state after the E0 edge. Only the tag name
       has a bypass, and a request that registers at the allocation edge
       sees the new name but replays, because its fill has not finished.
     - Everything that changed at E0 is then seen, and an allocated slot is
       never readable at once, so the name is the only state that needs the
       bypass.
   * - An allocation takes only a free slot (invalid, or count 0, filled,
       no spill and no write outstanding). It overrides a fill done, spill
       done or write end of that slot at the same edge, and invalidation
       overrides everything.
     - A free slot has none of those events pending, so a fixed priority
       costs nothing.
   * - The transfer of an allocation spills when the old tile is valid and
       dirty, with the old name, and always fills. The new tile is clean.
       Dirty is set by a write end and cleared by an allocation, a flush
       spill and invalidation.
     - A clean tile is the same as its copy in L2 or in the writeback
       buffer, which still drains.
   * - The victim register is loaded every cycle from the free flags after
       the edge, leaving out the slot that the lookup being answered hits or
       allocates. A stream end at edge t can be offered from t + 1, and a
       release one edge later.
     - DR1. Two misses back to back never get the same slot, and a miss
       right after a hit on the offered victim gets another slot. The
       protocol models found the plan's wait alone to come a cycle late.
   * - Every lookup makes its slot the most recent, and nothing else changes
       the age order. Reset and the flush's invalidation make lower slots
       older, so invalid slots go first, lowest-numbered first.
     - An empty cache fills slots 0, 1, 2 and so on, which a test can
       predict.
   * - Lookups are counted in groups of four from reset. After the enable
       clears, ``dsp_ready`` keeps its other conditions until the open
       group's fourth lookup has transferred, and the flush's drain waits
       for the group to end. Dispatch finishes every group it begins, also
       for an operation squashed meanwhile.
     - The enable can clear between two lookups of one operation. Without
       the rest of its lookups the operation can be neither requested nor
       finished, and the flush would wait for ever.
   * - ``dsp_ready`` registered at X needs the enable set and no flush after
       X (or an open group of lookups), an eligible slot (two if a lookup transfers at X), ``wb_free``, at
       most two transfers queued after X, and every count at 125 or less
       after X.
     - Two lookups can be under way when it is registered. The protocol
       models found that the free writeback entries and the transfer queue
       must cover the lookup in flight.
   * - ``dsp_ready`` is also 0 for one cycle after a lookup that hit or took
       the offered victim, so back-to-back misses run as two lookups and then
       two idle cycles.
     - Kept from the plan's fallback as a second guard. Even when every
       lookup misses, an operation's four lookups take eight cycles, inside
       the 16 of its reads.
   * - Transfers wait in a four-entry queue in the tag unit, in order, and
       one is sent only in the cycle after ``xfer_ready`` was seen high.
     - Every transfer sent is taken, and a victim's spill goes ahead of any
       later fill of the same name.
   * - The flush drains (no lookup in flight, every count zero, no fill or
       spill pending, queue empty, back end idle), spills the dirty slots
       one per cycle lowest first, settles (no spill pending, queue empty,
       back end idle, buffer empty), and then invalidates every slot and
       resets the age order.
     - The protocol models found that zero counts are not enough, because a
       fill outstanding for a released slot would land on an invalid slot.
   * - A lookup allowed in the cycle the enable fell still completes, and the
       flush waits for it. Releases are taken throughout the flush.
     - ``dsp_ready`` is registered and cannot fall at once.
   * - Setting the enable during a flush takes effect when the flush ends,
       and STATUS.idle is then not set.
     - A half-done flush would leave slots neither clean nor valid.
   * - STATUS.idle is registered, is 1 when the flush logic is idle and the
       enable is 0, and resets to 1.
     - With the enable set, a lookup can allocate at any time, so the base
       must not change.
   * - ``req_ready``, ``rsp_valid``, ``dsp_ready`` and ``dsp_rsp_valid`` are
       gated with the synchronized reset, so they are low in every reset
       cycle. ``rsp_hit`` is not gated and counts only with ``rsp_valid``.
     - No port may accept a transfer while the logic behind it is in reset,
       and the reset net stays off the replay loop.

Scheduler, fill and writeback
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Rule
     - Reason
   * - Of the streams, A wins a bank over B and C, and B over C. The loser
       waits a cycle. The next operation's streams start in the cycle after
       the current one's last read command.
     - A fixed order is the smallest arbiter, and a conflict costs one or
       two cycles whichever stream waits.
   * - A bank that the streams leave free goes to a staged fill row, then a
       spill read, then a result row. An operation that takes its first
       commands from the request register yields its banks to these in that
       first cycle.
     - Fills and spills hold up dispatch and must not starve, while result
       rows have a queue. The first cycle's streams are known too late for
       the other choices, so the six-cycle latency holds only when none of
       these meets them.
   * - A fill row or spill read that has waited ``NUM_BANKS`` cycles in a row
       holds back acceptance until it is served.
     - Between operations every bank then becomes free for it.
   * - ``sched_ready``, behind ``req_ready``, is registered and resets to 1.
       It is 0 when the waiting register will be full, when a request
       transferred at this edge could land in it, when none of the four write
       descriptors is left (or only one, with a request in flight), and
       while the starvation guard holds.
     - A request that transfers at an edge is not yet known to hit, so it
       counts as accepted.
   * - Each cycle one result row is written, the oldest queued row whose
       operation has issued all its reads and whose bank is free. Two rows
       for one slot and row go older first.
     - DR2.
   * - The result queue holds five rows.
     - With four and a registered ``eng_res_ready``, operations settled near
       16.6 cycles at phase changes in simulation.
   * - Spills are read one entry at a time in reservation order, at most one
       read every other cycle over all banks. Each read takes the lowest free
       bank that still has an unread row and that bank's lowest unread row.
     - The spill chain carries a row as two halves, and any free bank will
       do, so the rows are read out of order. They are written to their own
       buffer rows and drain in row order.
   * - Fills run as four jobs in allocation order, each taking the base at
       allocation. A job chooses its source when the transfer is taken (the
       newest entry with the same 42-bit address, reserved entries included,
       else L2) and holds that entry from then on.
     - The protocol models choose the source when the fill starts, counting
       an entry that has drained but is still read. Choosing at the transfer
       gives the same entry, because no newer copy of the tile can appear
       while its only slot waits for the fill.
   * - A job moves rows only after its slot's spill has read all 16 rows, a
       forwarding job also only after its entry is written, and the next job
       starts only after the current job's 16 write commands.
     - DR3. One fill register and one fill bus serve every job.
   * - ``l2_fill_ready`` is 1 while no fill request is outstanding, and a row
       that arrives then is dropped. It is 0 for one cycle after each row,
       and a row returned in the cycle of its request is taken.
     - The ready is registered, the fill bus takes a row in two cycles, and
       L2 may answer at once.
   * - Writeback entries are freed in order, once drained, with no forward
       outstanding and none starting in that cycle. The buffer macros serve
       a spill write first, then a forward read, then a drain read, and a
       drain row that meets a full output is read again.
     - The spill chain cannot stall, while forwards and drains can wait.
   * - An ECC event is recorded once for each forwarded row and once for
       each drained row.
     - A drain row that is read twice must count once.
   * - ``wb_free`` means at least one entry free after the edge, counting
       reservations. ``xfer_ready`` means at least two fill jobs and two
       entries free.
     - A transfer is sent in the cycle after ``xfer_ready`` was seen, so
       the back end keeps room for the one in flight and one more.
   * - Bank injection goes to the lowest-numbered bank written in the cycle,
       and buffer injection to the next spill row written.
     - Only one row may take it.
   * - The engine may return result rows from the edge that *Alphecca-TRC
       ports and registers*, section "Result input", gives, and up to four
       operations may have result rows outstanding.
     - An engine cannot compute earlier, and there are four write
       descriptors.

Banks, error correction and registers
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Rule
     - Reason
   * - A bank command registered at E1 gives the corrected row at E4. A
       spill row's low half leaves in the cycle after E4 and its high half
       in the cycle after that.
     - The spill chain is half a row wide (DR7).
   * - At two banks, slot bit 5 chooses which of the two stacked macro sets
       of a bank is used.
     - The bank address stays ``{s, r[3:1]}`` and the macro count stays 25.
   * - Each bank joins each port chain through an AND-OR stage.
     - A port takes at most one bank per cycle and at most one spill half
       is sent per cycle, so no priority is needed.
   * - The data of an uncorrectable word leaves as stored.
     - SEC-DED cannot know the right data, and the error bit marks it.
   * - The Hsiao weight-3 columns are in lexicographic order of their bit
       numbers, and the weight-5 columns are rotations of 0x1F.
     - Every row of the check matrix then has 26 data bits.
   * - A poisoned word with one more flipped bit can decode as a corrected
       check bit and lose its poison.
     - The fixed pattern 0x03 is two check bits, so the word is one flip
       away from single-error syndromes. Tests do not inject into poisoned
       rows.
   * - After a core reset the core side keeps its in-reset level up until
       the APB side has echoed it and no request is pending. The APB side
       fails an access only on an indication sampled at least one ``pclk``
       period after it raised the request. An access completes one cycle
       after the acknowledge falls.
     - A short reset is always seen, and a refused request is never carried
       out later.
   * - A core reset that acts less than about 32 ns before an APB access
       completes can let it complete without error. The register still
       returns to its reset value.
     - The indication crosses a synchronizer. The window was measured in
       simulation over a sweep of the reset's timing.
   * - APB accesses starting from the fifth ``pclk`` edge after ``rst_n``
       rises complete normally. Earlier ones may fail.
     - The core-in-reset level crosses through a synchronizer.
   * - ``apb_pready`` and ``apb_pslverr`` are gated with the APB reset.
     - No access may complete while the slave is in reset.
   * - An access cut by ``presetn`` leaves its register old or new.
     - The core side either saw the request or did not.
   * - APB addresses that are unknown or not word-aligned fail with
       ``apb_pslverr`` and read 0. Writes to read-only registers are ignored
       without error.
     - Only the listed offsets are registers.
   * - ECC_LAST reports the lowest-numbered word with an event, prefers an
       uncorrectable event and then the lowest source, and clears only on a
       core reset.
     - One event must win when several decoders report at once.
   * - A clearing write to an error count keeps the events of its own edge.
     - No event is lost.
   * - A write to ECC_INJECT that meets the end of an armed injection at one
       edge leaves the new value armed.
     - The newer setting is the one that software asked for.
   * - Injection bit numbers from 72 flip nothing.
     - The field is 7 bits wide.
   * - Resets are held for at least four cycles of their own clock.
     - The synchronizer and the output gating need them.
