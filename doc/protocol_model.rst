============================
Alphecca-TRC protocol models
============================

Two Murphi models check the rules by which the tile register cache
hands out slots, moves tiles between the banks, the writeback buffer and
L2, and flushes. The first is a message model of slots, transfers, the
buffer, L2 and the flush. The second follows the dispatch lookup, the
transfer queue and the request hit check cycle by cycle as the RTL builds
them, with every table that they read and write. Both are explored
exhaustively by rumur at the smallest size at which requests collide.
They check ownership, data, order and deadlock.

``make model`` builds both verifiers under ``build/model/`` and runs them
on 4 threads. It is not part of CI. The target fails if either model
reports an error or misses a cover property, and also if a verifier
crashes or runs past 300 s. ``make model-faults`` applies
each deliberately broken rule in ``tests/cases/model/`` to a copy of its
model and requires the error that the patch names.


Message model
-------------

``model/trc_protocol.m`` holds the front end's tags (name, valid,
filled, dirty, pending-use count, write outstanding, spill in progress),
the transfer requests that it sends to the back end, one transfer engine
per slot in the back end, the writeback buffer and L2. An operation of
the issue queue is reduced to two uses, a read and the result write. Two
uses are the fewest that a cleared enable can split, and the one read
stands for A, B and C. Dispatch looks up the two uses in order as one
group, with no lookup of another operation between them. The operation is
then requested until both uses hit, and either runs or is squashed and
released. A miss may take any eligible slot, which covers every
replacement order, the least recently used one among them.

The front end counts lookups in groups of two from reset, as the RTL
counts them in fours. Lookups are taken while the enable is set and no
flush runs, or while a group is open. So after the enable clears, the
open group's remaining lookup is still taken, and the flush waits for the
group to end before anything else. The issue queue never squashes
because of a flush, since the core cannot tell why ``dsp_ready`` is low.
A squash can still come at any time before acceptance. An operation
squashed in mid-group goes on with its lookups, and each use is released
once its lookup has been answered. Releases need no ready. At reset the
model chooses whether the issue queue squashes at all in that run, so
every property is also checked for an issue queue that runs every
operation it holds.

An operation enters the model with its first lookup, and each use's tile
is chosen when it is looked up. Nothing in the cache sees an operation
before that, and choosing later keeps the model to about a seventh of the
states that it had when operations waited in the issue queue with their
tiles already chosen.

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
   * - Uses per operation
     - 2
     - The enable can clear between the two lookups of one operation.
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
   * - Open group
     - order
     - The front end's count of the open group equals the lookups that
       the operation in mid-group has made.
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
       no operation, no transfer, an empty buffer and no flush running.

The drain property also checks that a flush always ends, since from every
state in a flush it requires a path to a state with no flush running. In
the runs without squashes that path must run every operation that the
issue queue holds, so the flush cannot lean on a squash. Two cover
properties require that the run reaches a flush waiting for an open group
and an operation squashed in mid-group. A cover that is never reached
fails the run.

The message model leaves out the banks and their conflicts, the order of
rows within a tile beyond two, the engine ports, error correction and
poison, resets, the save-area base, the count limit, and every timing of
the dispatch and request pipelines, which the second model covers. A real
operation's four uses become two, so operations that read two or three
different tiles, and the order in which their streams end, are left out.


Dispatch pipeline model
-----------------------

``model/trc_dispatch.m`` follows the tag unit as the RTL builds it, with
the request register beside it and the fill jobs and writeback entries of
the back end behind it, one clock cycle per step. In each cycle the back end
may end a spill read, let its oldest fill job write its last row and free a
drained writeback entry, in any combination. The issue queue may offer a
lookup while ``dsp_ready`` is high, send a request for a use that has been
answered, and release a use or end a stream, all in the same cycle. The
edge then updates every register from the values during the cycle.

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
     - name, valid, filled, dirty, spill, count, write outstanding
   * - Age matrix
     - D1
     - one bit per pair of slots, the looked-up slot becomes most recent
   * - Victim register
     - every edge
     - least recently used of the slots free after the last edge, leaving
       out the slot that the lookup being compared touches
   * - Answer
     - D1
     - ``dsp_rsp_valid`` and ``dsp_rsp_slot``
   * - Release register
     - every edge
     - the release sampled at the pins, counted at the next edge
   * - Transfer queue
     - D1
     - allocations waiting for ``xfer_ready``, oldest first
   * - Transfer register
     - every edge
     - ``xfer_valid`` with slot and spill, taken by the back end at the
       next edge
   * - ``dsp_ready``
     - every edge
     - the conditions below
   * - Request register
     - E0
     - use and the tag name selected before the edge, with the bypass
   * - Fill jobs
     - transfer taken
     - slot and whether it still waits for its spill, oldest first
   * - ``fill_done``
     - every edge
     - one edge after the oldest job leaves
   * - Writeback entries
     - transfer taken
     - reserved for a spill, and its slot until the spill has been read

A slot is free when it is invalid, or valid with count zero, no write
outstanding, its fill done and no spill pending. ``dsp_ready`` is loaded
with 1 at edge X only when all of the following hold:

- at least one slot is free after X, leaving out the slot that the lookup
  being compared hits or allocates, and two are free if a lookup transfers
  at X,
- ``wb_free`` is high,
- at most the queue depth less two transfers are queued after X,
- every count after X is at most the count limit less two,
- the lookup being compared neither hit nor took the offered victim.

The back end registers ``xfer_ready`` high while at least two fill jobs
and two writeback entries will be free, because a transfer is sent in the
cycle after it was seen, and it takes every transfer sent. Spill reads
end in reservation order, a fill job leaves only after its slot's spill
has been read, and an entry is freed only after its spill has been read.
The request hit check compares the registered name and reads valid,
filled and write outstanding during the cycle after E0, and an accepted
write use raises its slot's write outstanding at E1. The issue queue may
send a request or a release in the cycle in which it sees the answer.

.. list-table:: Size of the dispatch model
   :header-rows: 1

   * - Item
     - Size
     - Why this size
   * - Slots
     - 3
     - Two lookups in flight need two free slots while a third is held.
   * - Tile names
     - 4
     - One more than the slots, so that every miss in a full cache evicts.
   * - Count limit
     - 3
     - A slot can hold a use while lookups go on. At 2 any held use stops
       dispatch.
   * - Uses in the issue queue
     - 4
     - Enough for the lookups in flight to pass the count limit when its
       rule is broken.
   * - Transfer queue
     - 2
     - Three slots allow at most three transfers under way, so only a
       queue of two can overflow.
   * - Fill jobs
     - 2
     - As for the queue.
   * - Writeback entries
     - 2
     - The smallest number that keeps a margin of two.

The RTL leaves room for the two lookups in flight in each of these limits
(counts up to 125 of 127, two transfers of four queued, two fill jobs and
two entries free), and the model keeps the same margins at its own sizes.
Every limit is reached in the model, and each is passed when its margin is
cut to one lookup (section "Deliberately broken rules"). With three slots
the design's rules never let more than three uses be pending, because a
lookup needs a free slot to spare. The fourth use therefore adds no state
to the passing model. With the RTL's own depths of four the model also
passes (1,769,085 states, 349 s, run once by hand), but three slots can
never fill the queue or the fill jobs there.

Slots, names and uses are interchangeable, so they are scalarsets and the
model keeps one of each set of states that differ only in their numbering.
Reset makes the lower slot older, and any order does as well. Registers
that are loaded again before anything reads them are left undefined: the
victim register unless a lookup transferred at that edge, the answer,
release, transfer and request registers while they are not valid, and an
entry's slot after its spill has been read.

The model reports an error when a lookup misses with no victim offered,
allocates a slot that is not free or raises a count past the limit, when
a transfer finds the queue, the fill jobs or the writeback entries full,
when a ``spill_done`` reaches a slot that is not spilling, and when a
``fill_done`` reaches a tag that is not waiting for it. Its invariants are
the ownership properties of the message model, that an accepted use's
slot is filled, that every slot being filled has exactly one transfer or
fill job under way, that the spill flag marks exactly the spills not yet
read, and that invalid slots are the oldest. Its liveness property is
that ``dsp_ready`` can always return. Its cover properties require that
the run reaches two lookups in flight, a lookup that hits the offered
victim, an allocation of the last free slot, a count at the limit, and a
full transfer queue, full fill jobs and full writeback entries. A cover
that is never reached fails the run, so the model cannot pass by never
meeting the collisions that the rules guard against.

The model leaves out data, the flush, reset, the banks and the rows of
fills, spills and drains (each takes any number of cycles), the engine,
and ``req_ready`` (the issue queue may send a request in any cycle). It
reduces operations to single uses, and the issue queue releases a use or
ends a stream at most once a cycle, although a registered release can
still meet a stream end and a lookup on one slot at the same edge. A use
is read or written as its request says, which is the same to the tags as
deciding it at the lookup, since a replay changes nothing. With the
enable always set, the rule that lookups go on to the end of an open
group after the enable clears never acts here, so this model has no
groups and keeps ``dsp_ready`` without the enable term.


Rules that the models fixed
---------------------------

The models refuted the following rules as they were first written. The
rules below replace them, and *Alphecca-TRC specification* states them in
its section "Decided rules".

Dispatch rate and the victim register
   The rule first written, a one-cycle stall only after a lookup that
   touched the offered victim, comes one cycle too late. The stall is
   known only in the compare cycle, when the next lookup has already
   been accepted. The design loads the victim register from next-state
   eligibility instead, leaving out the slot that the lookup being
   compared touches, so lookups run back to back. It keeps the one-cycle
   wait after a lookup that touched the offered victim as well. An
   earlier version of the dispatch model also passed a stall after every
   lookup, which halves the lookup rate.

``dsp_ready`` conditions
   ``dsp_ready`` registered at edge X cannot see two lookups: the one
   transferring at X and the one that its own new value lets through.
   Each condition leaves room for both, so two free slots are needed when
   a lookup transfers at X, every count must stay two below the limit,
   and the transfer queue must have two places left. The back end gives
   single levels. It holds ``xfer_ready`` low unless two fill jobs and two
   writeback entries are free, since the transfer in flight and the one
   sent next both need one, and the tag unit sends a transfer only in the
   cycle after it saw ``xfer_ready`` high. Every transfer is then taken.

Flush
   The flush waits until the open group of lookups has ended, every count
   is zero and the back end is idle (no transfer queued, no fill or spill
   running) before it writes back dirty slots, and it invalidates only
   after every writeback's ``spill_done`` and an empty buffer. Setting the
   enable during a flush takes effect when the flush ends, and lookups
   then resume without ``STATUS.idle`` being set. Releases are accepted
   throughout the flush.

Lookups after the enable clears
   The rule first written stopped lookups as soon as the enable cleared,
   and the issue queue had to squash any operation that it had only
   partly dispatched. APB is asynchronous to dispatch, so the enable can
   clear between two lookups of one operation, and the core cannot tell a
   flush from any other reason for ``dsp_ready`` being low. The operation
   then holds counts for some of its uses, can never be requested, and
   the flush waits for ever. The message model passed that rule while its
   operations were single uses and its issue queue could squash whatever
   it could not issue. With two-use operations and an issue queue that
   never squashes, the rule fails the drain property
   (``protocol_lookups_stop_at_once``). With squashes allowed it still
   passes, because a squash releases the answered use and the rest of the
   group waits until the flush has ended. The design now counts lookups
   in groups from reset and takes the rest of the open group after the
   enable clears, and the drain waits for the group to end. Dispatch
   finishes every group that it begins, also for an operation squashed
   in the meantime.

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

The dispatch model checks the victim and ``dsp_ready`` rules as the RTL
has them, and ``make model`` finds no counterexample. Two of the RTL's guards turn out to be more than the
model needs. With the one-cycle wait after a lookup that touched the
offered victim taken out, the model still passes (490,507 states), so
the wait only costs lookup cycles. With ``wb_free`` taken out of
``dsp_ready`` it also passes (716,131 states), because ``xfer_ready``
already keeps an entry for every spill. Both stay in the RTL, and these
runs were made once by hand.

The bypass of the selected tag name (the design review's case DR8) never
changes a result at the ports. A tag written by an allocation has its
fill outstanding, so a request that meets it replays with or without the
bypass. In the model no request ever meets the allocation of its own
slot, because a slot that a use holds is never free, and with the bypass
removed the model reaches the same 464,739 states and no error. The
directed test of that case can check only that the request replays.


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
     - Dispatch an operation whose four uses name a new tile X, and hold
       ``l2_fill_valid`` at 0 so that X's fill waits. Release the four
       uses and clear the enable. Then deliver the fill, set the enable
       and dispatch an operation on another tile Y.
     - ``STATUS.idle`` stays 0 until X's fill has finished. Y's read
       returns Y's data.
   * - Releases during a flush (DR5)
     - Dispatch an operation's four lookups, clear the enable while its
       uses are pending, and release them while ``dsp_ready`` is 0.
     - The releases are taken and the flush reaches ``STATUS.idle``.
   * - Enable cleared in mid-group
     - Dispatch one, two or three lookups of an operation, and clear the
       enable so that the core-side write lands before the rest. Offer the
       remaining lookups, request the operation, and offer a lookup of the
       next operation. Repeat with the operation squashed after its first
       lookup and its uses released as they are answered.
     - ``dsp_ready`` keeps its usual conditions until the group's fourth
       lookup has transferred and is 0 after it. The operation hits and
       runs, or its releases are taken, the next operation's lookup is not
       taken, and the flush reaches ``STATUS.idle``.

Every case also checks that no name is answered with a slot that another
live name holds.


Deliberately broken rules
-------------------------

Each patch in ``tests/cases/model/`` breaks one rule. Every one of them
makes its model fail with the error named in the patch. The states are
those explored until the error in one ``make model-faults`` run, and they
vary a little from run to run with the timing of the threads. A broken
rule that fails the liveness property is found only after the whole
state space has been explored.

.. list-table:: Results of the broken rules
   :header-rows: 1

   * - Patch
     - Broken rule
     - Error reported
     - States
   * - ``protocol_forward_from_spilling_entry``
     - a fill forwards from an entry still being spilled
     - fill read a writeback buffer row that its spill had not written
     - 1,402
   * - ``protocol_oldest_entry``
     - a fill forwards from the oldest entry of its tile
     - fill read a stale copy from the writeback buffer
     - 15,062
   * - ``protocol_flush_ignores_fills``
     - the flush waits for zero counts only
     - stopped cache holds nothing
     - 3,200
   * - ``protocol_release_waits_for_ready``
     - releases wait for ``dsp_ready``
     - cache can always drain (liveness)
     - 283,119
   * - ``protocol_lookups_stop_at_once``
     - lookups stop as soon as the enable clears, also in mid-group, and
       the drain does not wait for the open group
     - cache can always drain (liveness)
     - 424,849
   * - ``protocol_wb_free_level``
     - lookups and flush writebacks see only free entries
     - spill with no free writeback entry
     - 18,524
   * - ``dispatch_touch_stall``
     - the victim register does not leave out the touched slot, so only
       the wait after touching the offered victim remains (DR1 as first
       written)
     - lookup allocated a slot that is still in use
     - 20
   * - ``dispatch_victim_keeps_hit``
     - the victim register leaves out an allocated slot but not a hit one
     - lookup missed with no victim offered
     - 10,860
   * - ``dispatch_victim_level``
     - one free slot is enough while a lookup transfers
     - lookup missed with no victim offered
     - 5,994
   * - ``dispatch_count_level``
     - the counts keep room for one lookup
     - lookup raised a count past its maximum
     - 1,252
   * - ``dispatch_queue_level``
     - the transfer queue keeps room for one lookup
     - transfer queue overflow
     - 287,089
   * - ``dispatch_wb_free_level``
     - ``xfer_ready`` needs only one free writeback entry
     - spill with no free writeback entry
     - 157,459

With the flush rule broken and that invariant taken out, the model
still fails, with a transfer queue overflow, because the flush queues its
writebacks behind the transfers of lookups that it did not wait for. We
ran that once by hand.

The broken group rule fails in the runs in which the issue queue never
squashes. Its error trace dispatches the first use of an operation, then
clears the enable. The second lookup is never taken, so the operation
cannot be requested, its count stays at one and the flush waits for
ever. With squashes allowed in every run, the same broken model passes
(393,499 states, run once by hand), because a squash releases the
answered use. This is why the model also checks an issue queue that
never squashes.


Run times
---------

Both models pass. The states, rules and times are from one ``make model``
run with 4 threads, including the liveness proof, on this machine while
other jobs kept it busy. The memory is the largest resident size of a
separate run.

.. list-table:: Results of the models
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Memory
   * - Message model
     - 423,213
     - 2,216,230
     - 30 s
     - 33 MB
   * - Dispatch model
     - 464,739
     - 2,892,736
     - 116 s
     - 33 MB

Both stay below the limit of five minutes, and both spend most of their
time on the liveness proof, which runs on one thread. The message model
without squashes alone has 31,350 states. It keeps two operations,
because with three it had 1,716,069 states and ran for 169 s, and a
broken rule that fails the liveness property takes longer than a passing
run. An earlier version in which operations waited in the issue queue
with their tiles already chosen had 3,004,433 states and ran for 209 s,
and its broken release rule did not fail within 300 s.

The dispatch model took 86 s in an earlier run on a less busy machine.
It stays small because slots, names and uses are scalarsets, because
registers are left undefined while nothing reads them, and because a
cycle's inputs are chosen in two steps, the back end's and then the issue
queue's. With numbered slots the same model had 1,667,680 states, and
with a step for each group of inputs and every register kept it had
about 35 million.
