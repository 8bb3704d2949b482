============================
Alphecca-TRC protocol models
============================

Two Murphi models check the rules by which the tile register cache
hands out slots, moves tiles between the banks, the writeback buffer and
L2, and flushes. The first is a message model of slots, transfers, the
buffer, L2 and the flush. The second follows the dispatch lookup and the
request hit check cycle by cycle, with every table that they read and
write. Both are explored exhaustively by rumur at the smallest size at
which requests collide. They check ownership, data, order and deadlock.

``make model`` builds both verifiers under
``build/model/`` and runs them on 4 threads. It is not part of CI. The
target fails if either model reports an error, and also if a verifier
crashes or runs past 300 s. ``make model-faults`` applies
each deliberately broken rule in ``tests/cases/model/`` to a copy of its
model and requires the error that the patch names.


Message model
-------------

``model/trc_protocol.m`` holds the front end's tags (name, valid,
filled, dirty, pending-use count, write outstanding, spill in progress),
the transfer requests that it sends to the back end, one transfer engine
per slot in the back end, the writeback buffer and L2. An operation of
the issue queue is reduced to a single use that reads or writes one
tile. It is looked up, then requested until it hits, and either runs or
is squashed and released. Releases need no ready. A miss may take any
eligible slot, which covers every replacement order, the least recently
used one among them.

The back end takes transfer requests in order. A request that spills
reserves a buffer entry under the spilled tile's name as it is taken. The
spill then copies the slot's rows into the entry one row per step, and
only after the last row does the fill of the new tile start. The fill
forwards from the newest entry that holds its tile, else it asks L2.
Forwarding also proceeds one row per step and waits while the entry is
still being spilled. An entry drains to L2 whole, oldest spill first, and
is freed once it has drained and no fill reads it. L2 answers fill
requests in order with the tile as it stood when the request was taken.

Each row carries the tile name and a version. A write use gives the tile
a new version, and the model keeps the newest version of every tile.
Because only equality with the newest and the order between copies
matter, the versions of each tile are packed down after every step (no
gap below the newest, lowest copy at 0). Three live versions per tile
are enough, and a write that would need a fourth waits until a drain
retires the oldest copy.

.. list-table:: Size of the message model
   :header-rows: 1

   * - Item
     - Size
     - Why this size
   * - Slots
     - 2
     - Two slots can both be held while a third tile is looked up.
   * - Tile names
     - 3
     - One more than the slots, so that every miss in a full cache evicts.
   * - Writeback entries
     - 3
     - Two entries of one tile can coexist while a lookup still finds a
       free entry.
   * - Rows per tile
     - 2
     - A spill or a forward can stop between rows.
   * - L2 fill requests
     - 2
     - Both slots can wait for L2 at once.
   * - Versions per tile
     - 3
     - L2, one buffer entry and the slot can hold three different copies.
   * - Operations in the issue queue
     - 2
     - A second operation can meet the first one's write outstanding.
   * - Transfer requests in flight
     - 2
     - One per slot.

Every message is checked against the state of its receiver. A transfer
request for a slot whose transfer still runs, a spill with no free entry,
a ``fill_done`` for a slot that is not waiting for a fill, a
``spill_done`` for a slot that is not spilling, and L2 fill data for a
slot that did not ask for it are all errors.

.. list-table:: Properties of the message model
   :header-rows: 1

   * - Property
     - Kind
     - Checks
   * - One slot per tile
     - ownership
     - No two valid tags hold the same name.
   * - No slot reused while a use is pending
     - ownership
     - Every looked-up use finds its tile in its slot until it ends.
   * - Counts and write outstanding
     - ownership
     - Each slot's count equals its pending uses, and its write
       outstanding equals its accepted writes.
   * - Newest data
     - data
     - Every row that a spill, a forward, an L2 fill or a read stream
       takes is the newest version of its tile.
   * - Drain order
     - order
     - A drain never puts an older copy over a newer one in L2.
   * - Flush result
     - data
     - When a flush ends, L2 holds the newest version of every tile and
       the cache holds nothing.
   * - Cache can always drain
     - deadlock
     - From every reachable state the issue queue can reach a state with
       no operation, no transfer and an empty buffer.

The message model leaves out the banks and their conflicts, the order of
rows within a tile beyond two, the engine ports, error correction and
poison, resets, the save-area base, the count limit, and every timing of
the dispatch and request pipelines, which the second model covers. A real
operation's four uses become separate single-use operations here.


Dispatch pipeline model
-----------------------

``model/trc_dispatch.m`` advances one clock cycle per edge. In each cycle
the issue queue chooses a lookup (name and kind) if ``dsp_ready`` is high,
a request for a use it has been answered, and one release or stream end,
and the back end chooses one pulse (``spill_done``, ``fill_done`` or an
entry freed by its drain). The edge then updates every register from the
values during the cycle.

.. list-table:: Registers and tables of the dispatch model
   :header-rows: 1

   * - Register
     - Loaded at
     - Contents
   * - Lookup register
     - D0
     - the use being looked up
   * - Tags
     - D1
     - name, valid, filled, dirty, count, write outstanding
   * - Age matrix
     - D1
     - one bit per pair of slots, the looked-up slot becomes most recent
   * - Victim register
     - every edge
     - least recently used eligible slot, invalid slots first
   * - Answer
     - D1
     - ``dsp_rsp_valid`` and ``dsp_rsp_slot``
   * - Transfer request
     - D1
     - slot and whether it spills, taken by the back end at D2
   * - ``dsp_ready``
     - every edge
     - as adopted below
   * - Request register
     - E0
     - use and the tag name selected before the edge, with the bypass
   * - Free entries
     - every edge
     - the back end's count, reserved at D2 and freed by a drain

A slot is eligible when it is invalid, or valid with count zero, no write
outstanding, its fill done and no transfer running. The request hit check
compares the registered name and reads valid, filled and write
outstanding during the cycle after E0, and an accepted write use raises
its slot's write outstanding at E1. The issue queue may send a request in
the cycle in which it sees the answer.

.. list-table:: Size of the dispatch model
   :header-rows: 1

   * - Item
     - Size
   * - Slots
     - 3
   * - Tile names
     - 4
   * - Uses in the issue queue
     - 3
   * - Writeback entries
     - 2
   * - Count limit
     - 2

At two slots the victim rule hides the count limit, because with a lookup
in flight both slots must be eligible. Three slots are the smallest size
at which all four ``dsp_ready`` conditions can be exceeded.

The model reports an error when a lookup misses with no victim offered,
allocates a slot that is not eligible, hits a slot whose count is at its
limit, when a spill finds no free entry, and when a ``fill_done`` reaches
a tag that is not waiting for it. Its invariants are the ownership
properties of the message model and that an accepted use's slot is
filled. Its liveness property is that ``dsp_ready`` can always return.
It leaves out data, the flush, the back end's rows and streams, and the
engine, and it reduces operations to single uses as the message model
does.


Rules that the models fixed
---------------------------

The models refuted the following rules as they were first written. The
rules below replace them, and *Alphecca-TRC specification* states them in
its section "Decided rules".

Dispatch rate and the victim register
   The rule first written, a one-cycle stall only after a lookup that
   touched the offered victim, comes one cycle too late. The stall is
   known only in the compare cycle, when the next lookup has already
   been accepted. The model checks two fixes. In the one that
   ``make model`` runs, ``dsp_ready`` is 0 in the cycle after every
   lookup transfer, and the victim register is loaded each cycle from the
   eligibility during that cycle, so the next lookup meets a victim
   register loaded after the previous lookup was applied. Lookups then
   run at most every other cycle. In the other, the victim register is
   loaded from next-state eligibility, leaving out the slot that the
   lookup being compared touches, and lookups run back to back. The
   design uses this second fix, described below, and keeps the one-cycle
   wait after a lookup that touched the offered victim as well.

``dsp_ready`` conditions
   Each condition leaves room for the lookup still in its compare cycle,
   which may take a victim, raise a count and spill. ``dsp_ready`` is 1
   only when the number of eligible slots exceeds that lookup, every
   count plus that lookup stays below the limit (127), and the free
   writeback entries exceed the spills not yet reserved (the transfer
   request registered at the last edge, if it spills, and the lookup in
   its compare cycle). The back end must therefore give the number of
   free entries, not a single level. The flush's writebacks use the same
   count. The RTL meets this need in another way. Its back end gives a
   single level (one entry free), and the tag unit's transfer queue hands
   a transfer over only while two entries are free, which covers the
   lookup in flight.

Flush
   The flush waits until every count is zero and the back end is idle
   (no transfer queued, no fill or spill running) before it writes back
   dirty slots, and it invalidates only after every writeback's
   ``spill_done`` and an empty buffer. Setting the enable during a flush
   takes effect when the flush ends, and lookups then resume without
   ``STATUS.idle`` being set. Releases are accepted throughout the
   flush. Because lookups stop, the issue queue must squash any operation
   that it has only partly dispatched, or the counts never reach zero.

Writeback entries
   The entry is reserved under the spilled tile's name when the back end
   takes the transfer request, and transfer requests are taken in order,
   so a later lookup that misses on that tile always finds the entry. A
   fill chooses its source when it starts, after its own slot's spill:
   the newest entry holding its tile (an entry that has drained but
   still has readers counts), else L2. The RTL chooses when the back end
   takes the transfer and holds that entry from then on. This gives the
   same entry, because no newer copy of the tile can appear while its
   only slot waits for the fill.

The second fix, the alternative of the architecture, is correct when the
``dsp_ready`` conditions count the lookup transferring at the edge as
well as the one in its compare cycle (5,941,684 states, 132 s, no error).
That variant of the dispatch model is not among the model files, so
``make model`` checks the stall and not the rule of the RTL. The RTL
differs from the variant also in its transfer queue, which the model
does not have. The queue holds the transfers of allocations until the
fill and writeback units have two jobs and two entries free, so a spill
never finds the buffer full, and ``dsp_ready`` keeps room in the queue
for the two lookups in flight.

The bypass of the selected tag name (the design review's case DR8) never
changes a result at the ports. A tag written by an allocation has its
fill outstanding, so a request that meets it replays with or without the
bypass. With the bypass removed the dispatch model reaches the same
6,098,910 states and no error. The directed test of that case can check
only that the request replays.


Counterexamples as tests
------------------------

Each counterexample below is written as port events for the full-size
design, with the expected outcome under the adopted rules. The
testbench's own reference model and L2 model check the data.

.. list-table:: Counterexamples and the tests that repeat them
   :header-rows: 1

   * - Case
     - Port events
     - Expected
   * - Back-to-back misses from reset (DR1)
     - After reset, write BASE and set the enable. Drive ``dsp_valid``
       with two new names in two consecutive cycles from the first cycle
       in which ``dsp_ready`` is 1.
     - The two lookups transfer in consecutive cycles, and the answers
       carry slots 0 and 1. ``dsp_ready`` is then 0 for two cycles.
   * - Hit on the offered victim, then a miss (DR1)
     - Fill all 64 slots with distinct names and end every use, so that
       the victim is the least recently used valid slot. Look up that
       slot's name (a hit), then a new name as soon as ``dsp_ready``
       allows.
     - The new name gets another slot, and a request that uses the first
       name still hits.
   * - Last eligible slots
     - Hold 62 slots with pending uses. Look up three new names as fast as
       ``dsp_ready`` allows, then release one held use.
     - The first two get the two free slots. ``dsp_ready`` stays 0 until
       the release, and the third name then gets the released slot.
   * - Buffer nearly full
     - Hold ``l2_spill_ready`` at 0 until three entries are full. Look up
       two new names whose victims are dirty as fast as ``dsp_ready``
       allows, then raise ``l2_spill_ready``.
     - Both lookups are answered, since one entry is still free. Their
       spills wait in the transfer queue until drains leave two entries
       free, and no spill is lost.
   * - Count limit
     - Look up one name repeatedly with no request and no release.
     - Exactly 127 lookups are answered, then ``dsp_ready`` stays 0 until
       a release.
   * - Refill of a tile that is still spilling (DR3)
     - Write tile X (a hit operation whose W operand is X), end its uses,
       and make its slot the victim. Keep the banks busy with a running
       operation. Look up a new name Y, then X again at once, then request
       an operation that reads X.
     - X gets a new slot and its fill forwards from X's entry after the
       spill has written all 16 rows. The read returns the written rows,
       not L2's older copy.
   * - Two entries of one tile
     - Hold ``l2_spill_ready`` at 0. Write X, evict it, look it up again
       (it forwards), write it again, evict it again, and look it up a
       third time. Then read it.
     - The third fill forwards from the newer entry, and the read returns
       the second write. The drains later reach L2 in spill order.
   * - Flush with a fill outstanding
     - Look up a new name X and hold ``l2_fill_valid`` at 0 so its fill
       waits. Release the use and clear the enable. Then deliver the
       fill, set the enable and look up another name Y.
     - ``STATUS.idle`` stays 0 until X's fill has finished. Y's read
       returns Y's data.
   * - Releases during a flush (DR5)
     - Look up a name, clear the enable while its use is pending, and
       release the use while ``dsp_ready`` is 0.
     - The release is taken and the flush reaches ``STATUS.idle``.

Every case also checks that no name is answered with a slot that another
live name holds.


Deliberately broken rules
-------------------------

Each patch in ``tests/cases/model/`` breaks one rule. Every one of them
makes its model fail with the error named in the patch.

.. list-table:: Results of the broken rules
   :header-rows: 1

   * - Patch
     - Broken rule
     - Error reported
     - States
   * - ``protocol_forward_from_spilling_entry``
     - a fill forwards from an entry still being spilled
     - fill read a writeback buffer row that its spill had not written
     - 9,971
   * - ``protocol_oldest_entry``
     - a fill forwards from the oldest entry of its tile
     - fill read a stale copy from the writeback buffer
     - 236,942
   * - ``protocol_flush_ignores_fills``
     - the flush waits for zero counts only
     - stopped cache holds nothing
     - 653
   * - ``protocol_release_waits_for_ready``
     - releases wait for ``dsp_ready``
     - cache can always drain (liveness)
     - 948,049
   * - ``protocol_wb_free_level``
     - lookups and flush writebacks see only free entries
     - spill with no free writeback entry
     - 558,670
   * - ``dispatch_touch_stall``
     - stall only after a lookup that touched the victim
     - lookup allocated a slot that is still in use
     - 112
   * - ``dispatch_victim_level``
     - one eligible slot is enough
     - lookup missed with no victim offered
     - 84,440
   * - ``dispatch_wb_free_level``
     - one free entry is enough
     - spill with no free writeback entry
     - 3,893,981
   * - ``dispatch_count_level``
     - the count check ignores the lookup in flight
     - lookup hit a slot whose count is at its maximum
     - 1,451

With the flush rule broken and that invariant taken out, the late fill
arrives at an invalidated slot and the model reports a ``fill_done`` for
a slot that is not waiting for a fill.


Run times
---------

Both models pass. The figures are from one ``make model`` run on this
machine with 4 threads, including the liveness proof.

.. list-table:: Results of the models
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Memory
   * - Message model
     - 1,550,017
     - 9,332,695
     - 82 s
     - 91 MB
   * - Dispatch model
     - 6,098,910
     - 12,461,204
     - 153 s
     - 311 MB

Both stay below the limit of five minutes. This is why the message model
keeps single-use operations and only two of them (an earlier version
with three operations ran for 298 s), and why the dispatch model keeps
three uses and two entries (four uses and three entries did not finish
in ten minutes).
