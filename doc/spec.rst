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

The design is one flat sign-off level, ``trc``, of about 80,000 cells and 25
SRAM macros on a cost-reduced ASAP7 stack that ends at M7. It runs at
1.11 GHz (900 ps). Keeping it flat avoids a block boundary inside the
six-cycle read pipeline and a split of the 3% IR-drop budget between levels.

What the ports and registers do, cycle by cycle, is given in *Alphecca-TRC
ports and registers*. This document explains how the design does it and why
its sizes are what they are.

Operation
=========

Dispatch and allocation
-----------------------

Dispatch sends each use of a tile (A, B, C or the result) to the dispatch
port, in program order, with the uses of one operation back to back. The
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

The victim register is loaded from next-state eligibility. The slot that a
lookup touches in one cycle is left out of the choice made in the same cycle,
so it is never offered to the lookup in the next cycle. This is the fix for
DR1 (see *Alphecca-TRC design review*), where a victim one cycle old gave the
A and B misses of the first operation the same slot.

``dsp_ready`` is registered and must not depend on the name offered, since the
name arrives 360 ps into the cycle. It is therefore high only when any lookup
could complete, whatever its name. Two lookups can be under way when it is
computed (one being compared and one transferring), so it also needs a second
eligible slot while a lookup is in flight, a free writeback entry, room in the
transfer queue, and no count at 126 or more. Releases have their own valid and
slot and are never refused, so an operation that is squashed before the
request port takes it gives its counts back even while lookups stall (DR5).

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
four times and 16 bank cycles are left for result rows, fills and spills.
Start rows in the same bank are legal. A stream that loses its bank waits one
cycle, which puts it one row behind and out of the way for the rest of the
operation, so a conflict costs one or two cycles.

The scheduler issues the next operation's first bank commands right after the
last read command of the current one, so operations follow without a gap.
Each read command is registered at E1 and carries the port (A, B, C or spill),
slot and row with it down the bank pipeline, so that the row arrives at the
port chain labelled with its destination.

Result writes
-------------

The engine returns exactly 16 result rows for each accepted operation, in
acceptance order, and they wait in a result queue in the east region. Each
cycle the scheduler writes one queued row whose bank the reads leave free, the
older of two rows for the same slot and row first, and only rows whose
operation has issued all its reads.

Written in arrival order, result rows would lose a bank cycle at every change
of phase between operations. Take operation 1 with A, B, C and W in banks 0,
1, 2 and 3, and operation 2 in banks 1, 2, 3 and 0. During operation 2's
reads the free bank sequence is 0, 1, 2, 3, while operation 1's result rows
arrive for banks 3, 0, 1, 2, so the head row never finds its bank free. With
exactly 16 free bank cycles in every 16-cycle window, a lost slot never comes
back and throughput settles near 19 cycles per operation (DR2). Four
consecutive result rows of one operation fall in four different banks, so a
queue of four rows always holds a row for the free bank. That is why the
result queue holds at least four rows.

Fill, spill and the writeback buffer
------------------------------------

A transfer from the tags to the back end names a slot, whether to spill it
and the spilled tile's name, and whether to fill it and the new tile's name.
Transfers leave the tags' queue in the order they were made, so a victim's
spill is always ahead of any later fill of the same tile.

A spill reserves a writeback entry at once, under the tile address
``{BASE, name}``, and reads the slot's 16 rows from the banks in cycles that
the streams leave free. Spill reads are issued at most once every two cycles
over all banks together, because each row leaves the bank in two 256-bit
halves on the spill chain. The writeback buffer re-encodes each row and
writes it at ``{entry, row}``. Only after the spill has read all 16 rows is
the slot filled.

A fill takes the tile from the newest writeback entry with the same tile
address, if any, and from L2 otherwise. A fill from an entry whose spill is
still under way waits until the spill has written all 16 rows (DR3). The entry
stays until its drain has sent row 15 and every fill from it has read its
last row. A slot filled from the buffer is clean, because that entry still
drains to L2. Up to four L2 fill requests are outstanding. Fill rows cross the
bank span as 256-bit halves, two cycles a row, and each bank assembles a row
in a fill staging register before the fill write command.

Entries drain to L2 in the order they were reserved, 16 rows each at up to one
row per cycle. Each entry keeps the tile address it took at spill time, so a
later change of BASE cannot redirect it (DR6). The one rule asked of L2 is
that a fill request returns the data of every spill of that tile whose last
row L2 accepted before the request. The cache never sends such a request at
the same edge as that last row, because while the entry exists the fill
forwards from it.

A fill row or spill read that has waited four cycles in a row for a bank
holds back acceptance of the next operation (``req_ready`` falls), so that
between operations all four banks become free for it and it cannot starve.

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
Row error bits leave on ``eng_a_uerr``, ``eng_b_uerr``, ``eng_c_uerr`` and
``l2_spill_err`` and arrive on ``eng_res_err`` and ``l2_fill_err``. An error
is therefore never turned into good data (DR4). We do not scrub, and a word in
error keeps its error until it is written again.

A poisoned word is a double error by construction, so one more bit flip in it
gives an odd syndrome. If that syndrome equals a column, the decoder corrects a
bit and reports the word as corrected, and the poison is lost. This is the
usual limit of SEC-DED against three errors. Tests must not inject into
poisoned rows.

The injection register flips one or two chosen bits of the next row written
into a bank or into the buffer, after encoding. The testbench reaches every
decoder through it without reaching inside the design.

Flush and context change
------------------------

Clearing the enable stops lookups and starts a flush. The tags wait until
every count is zero and the back end is idle, queue a spill of every dirty
slot, wait until the spills have finished and the buffer has drained, and then
invalidate every slot at once and return to idle. The save-area base can be
written only while idle, and a write at any other time fails with
``apb_pslverr`` (DR6). Software changes context by clearing the enable,
waiting for idle, writing the base and setting the enable again. Setting the
enable during a flush lets the flush finish first.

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
cells. The row ECC modules (``trc_row_encode``, ``trc_row_decode``, built from
``trc_secded_enc`` and ``trc_secded_dec``) are shared by the banks and the
writeback buffer. SRAMs, clock gates and synchronizers sit behind the
wrappers ``trc_sram_256x128``, ``trc_sram_256x64``, ``trc_sram_64x256``,
``trc_sram_64x28``, ``trc_clock_gate`` and ``trc_sync``. The top module
``trc`` only connects the units.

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
port outputs of the core domain are gated with the synchronized reset, so they
fall in the first cycle of a reset, and no port accepts a transfer while the
logic behind it is in reset.

An APB access reaches the registers through a four-phase handshake. The APB
side raises a request and holds address, write flag and data stable. The core
side synchronizes the request, performs the access, and raises an acknowledge
with the read data and error held stable. The APB side synchronizes the
acknowledge, completes the access and drops the request, and the core side
drops the acknowledge when it sees that. The core side also sends a
core-in-reset level to the APB side through a synchronizer, so that an access
during a core reset, or one cut by it, completes with ``apb_pslverr``. Only
these levels cross between the domains. Every multi-bit value that crosses is
held stable while its level is up, so it is sampled a full synchronizer
delay after it settled.

Clock gates (the kit's integrated clock gate behind ``trc_clock_gate``, test
enable on ``scan_en``) gate the raw and corrected row registers, the staging
registers, the port chain and engine output registers, the result queue and
the buffer's registers. A gated register that has a reset gets the reset in
its gate's enable. In shift mode ``scan_en`` opens every gate.

There are 16 scan chains on ``clk`` and one on ``pclk``. With about 20,000
scan flops a ``clk`` chain is about 1,250 flops long, which shifts in 12.5 us
at 100 MHz. Chains are stitched by location after the first global
placement. ASAP7's scan flop has only an inverted output, so the chains
invert.

Floorplan
=========

Core size
---------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area (um2)
   * - 25 macros
     - 28,656
   * - About 20,000 scan flops at 0.3645 um2
     - 7,290
   * - About 55,000 other cells at about 0.093 um2
     - 5,110
   * - Macros and cells
     - 41,056
   * - Core at 60% utilization (41,056 / 0.6)
     - 68,427

The core is about 68,500 um2, which at 1.5 to 1 is 320 by 214 um (68,480
um2). The first synthesis fixes the cell figures, and the utilization stays at
60% to leave room for the buses, the hold cells and the tree.

Macro placement
---------------

The height follows from the bank rows. The 16 data macros form two rows flush
with the north and south core edges, banks 0 and 1 in the north row and banks
2 and 3 in the south row. Two macro heights of 84 um leave a middle channel of
214 - 168 = 46 um between the rows, running west to east.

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
only 3,632 tracks, which is why we keep them near 10%. The floorplan is judged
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
     - Straps 0.12 um wide, a pair every 5.4 um, over the cells and over the
       macros, where they pick up the macros' M4 supply stripes
     - About 6%
   * - M6
     - Horizontal
     - Straps 0.288 um wide, a pair every 8.64 um, joining M5 to M7
     - About 8% (20% allowed)
   * - M7
     - Vertical
     - Straps 0.544 um wide, a pair every 6 um, with the block supply pins
       and feed points
     - About 20% (30% allowed)

We model the package redistribution layer as feed points on the M7 straps in
a 30 um array for each rail, about 11 by 7 points. The macro power is the
customer's estimate with every macro active: 16 x 6 + 4 x 3 + 2 x 4 + 3 x 1 =
119 mW. The cells and wires add an estimated 60 mW, dominated by the clock
and the east-west buses, for about 180 mW, or about 290 mA per rail at
0.63 V. The limit is 3% per rail, 18.9 mV at 0.63 V, and it is all the
block's, because the block is one level. The drop above the feed points
belongs to the chip's budget.

As a check of the M7 pitch, a strap 0.544 um wide blocks about 9.5 tracks of
0.064 um, so a pair every 6 um covers about 19 of every 94 tracks, 20%. A
strap segment between two feed points 30 um apart carries the current of a 6
by 30 um strip, about 0.76 mA, and with about 0.74 ohm per um its drop at
mid-span is about 0.76 mA x 30 um x 0.74 ohm/um / 8 = 2.1 mV. That leaves most of the 18.9 mV to
the vias, M6, M5 and the rails, where the sign-off analysis decides. The macro
rows draw about three times the average current density, so the M5 straps are
denser over them.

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

Every SRAM input needs 50 ps of hold, 55 ps with the derate, at every corner.
The macros have about 3,100 input pins on about 2,900 nets (address, enables
and write data). If buffers did all of it, each net would need about 50 ps of
delay at FF, which is 10,000 to 15,000 delay cells. We therefore take the
SRAM clock pins off the separate macro tree that the tree builder would make,
balance them with the register tree, and let them run about 40 ps early. That
costs the E1 to E2 paths 40 ps, which they have, and leaves hold repair only a
small remainder.

Clock tree
----------

The clock enters mid-south and is distributed as one register tree, the SRAM
clock pins included. Skew at the port registers must stay within 30 ps (5% of
900 ps is 45 ps, and the lower 30 ps binds). The tree's wires use M5 and M6
with a non-default rule of double width and spacing.

Sizing
======

The bank count ``NUM_BANKS`` is 4 as planned and may be 2. Three would need a
modulo-3 row map. At 2 each bank is 512 rows deep in eight data and two check
macros, addressed ``{s, r[3:1]}`` with the top address bit choosing between
the two sets of macros, so the macro count stays 25. An operation then takes 32 cycles, and the bank
logic halves, which saves about 17,000 cells. The first synthesis sets the
parameter to the value whose cell count is nearest 80,000. Sign-off fits one
level of up to about 110,000 synthesized cells on ASAP7, and the
specification's ceiling is 160,000.

Protocol model
==============

The protocol of slots, transfers, the writeback buffer, L2 and the flush is a
main job of this block, so it is model-checked at the smallest size at which
requests collide: two slots, three tile names, two writeback entries, two rows
per tile, two outstanding L2 requests and two operations. The model checks
that one tile has at most one slot, that counts equal the pending uses, that
no slot is reused while a use is pending, that every read, fill, spill and
drain sees the newest copy of its tile, and that a stopped cache holds
nothing that L2 lacks. It runs outside CI with ``make model``. Each
counterexample it finds becomes a bench test, and each rule that its writer
had to decide is listed below.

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
     - Reset, enable, a few lookups and hit operations, registers
   * - ``+test=workload``
     - Sustained hitting operations with changing start-row phases. Prints
       ``FIGURE op_cycles`` and ``FIGURE read_latency`` and gives the
       activity for power.
   * - ``+test=victim``
     - Back-to-back misses from reset, and a hit on the offered victim
       followed by a miss (DR1)
   * - ``+test=evict``
     - Eviction of a dirty tile and its dispatch again under full bank load
       (DR3)
   * - ``+test=random``
     - A small working set over 64 slots with random back-pressure
   * - ``+test=ecc``
     - Single and double injected errors on bank and buffer writes, bad
       fill and result rows, and the error log (DR4)
   * - ``+test=squash``
     - All counts full, releases while ``dsp_ready`` is low, then dispatch
       again (DR5)
   * - ``+test=flush``
     - A refused base write in mid-traffic, flush to idle, base change and
       new traffic with L2 addresses checked (DR6)
   * - ``+test=bypass``
     - A request in the cycle that its tag is written (DR8)
   * - ``+test=resets``
     - Each reset alone in mid-traffic, an access in the first cycle after
       each reset, and APB accesses as each reset strikes
   * - ``+test=conflict``
     - Start rows in one bank, result rows for one address, fills and
       spills competing with streams

The locked goals hold ``bench_op_cycles`` to at most 16 and
``bench_read_latency`` to at most 6.

Decided rules
=============

These rules were decided while the design was specified, where the plan left
a gap. Each is stated where it applies, in this document or in *Alphecca-TRC
ports and registers*.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Rule
     - Reason
   * - Invalid slots are chosen lowest-numbered first.
     - Reset and invalidation order the age matrix, so a test can predict
       the first slots.
   * - A release is sampled at one edge and counted at the next.
     - Releases come straight from the pins with 360 ps taken.
   * - Same-edge count changes add up and stop at 0.
     - An unmatched release must not wrap a count.
   * - ``dsp_ready`` falls while any count has reached 126 or the transfer
       queue is nearly full.
     - Two lookups can be under way when it is registered.
   * - Which stream waits on a bank conflict is left to the design.
     - It shows only in timing.
   * - The engine may return result rows once the operation's first row has
       gone out, and at least four operations may have result rows
       outstanding.
     - An engine cannot compute earlier, and the write-descriptor queue
       needs a bound.
   * - The data of an uncorrectable word leaves as stored.
     - SEC-DED cannot know the right data, and the error bit marks it.
   * - The Hsiao weight-3 columns are in lexicographic order of their bit
       numbers, and the weight-5 columns are rotations of 0x1F.
     - Every row of the check matrix then has 26 data bits.
   * - APB addresses that are not word-aligned fail with ``apb_pslverr``.
       Writes to read-only registers are ignored without error.
     - Only the listed offsets are registers.
   * - ECC_LAST reports the lowest-numbered word with an event, prefers an
       uncorrectable event and then the lowest source, and clears only on a
       core reset.
     - One event must win when several decoders report at once.
   * - A clearing write to an error count keeps the events of its own edge.
     - No event is lost.
   * - Injection bit numbers from 72 flip nothing. When two bank writes
       issue at one edge, the lower bank takes the injection.
     - The field is 7 bits wide and only one row may take it.
   * - Setting the enable during a flush lets the flush finish first.
     - A half-done flush would leave slots neither clean nor valid.
   * - An access cut by ``presetn`` leaves its register old or new.
     - The core side either saw the request or did not.
   * - APB accesses starting from the fifth ``pclk`` edge after ``rst_n``
       rises complete normally. Earlier ones may fail.
     - The core-in-reset level crosses through a synchronizer.
   * - Resets are held for at least four cycles of their own clock.
     - The synchronizer and the output gating need them.
