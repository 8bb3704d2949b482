==========================
Alphecca-TRC design review
==========================

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. Each fault below was fixed in the plan, and
*Alphecca-TRC specification* describes the design with the fixes. Runs named
``+test=...`` are runs of the testbench. ``make model`` runs the two protocol
models that *Alphecca-TRC protocol models* describes, and
``make model-faults`` runs them with single rules broken on purpose, each of
which must fail.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - A victim register one cycle old. After reset the first operation's A
       and B misses both get slot 0, and B overwrites A's tag and count. A
       hit on the offered victim followed by a miss evicts a slot whose
       count was just raised. The operation replays for ever.
     - High
     - The victim is recomputed every cycle from next-state eligibility and
       leaves out the slot that the lookup being answered touches.
       ``dsp_ready`` keeps room for two lookups in flight, and also falls
       for a cycle after a lookup that touched the offered victim.
     - ``+test=victim``. ``make model`` (dispatch model, with the RTL's
       next-state victim and ``dsp_ready``) and ``make model-faults``,
       which shows the plan's wait alone failing.
   * - DR2
     - Result rows written in arrival order lose a bank cycle at each change
       of phase between operations (operation 1 in banks 0, 1, 2 and 3,
       operation 2 in banks 1, 2, 3 and 0). Every 16-cycle window has
       exactly 16 free bank cycles, so the loss never recovers and an
       operation takes about 19 cycles.
     - High
     - A result queue of at least four rows (five in the design), written
       out of order to the bank that the reads leave free, the older row
       first for one address.
     - ``+test=workload`` (``bench_op_cycles`` at most 16), ``+test=conflict``
   * - DR3
     - A dirty tile is evicted, its spill waits for bank cycles, and the same
       tile is dispatched again, also within one operation. The fill reads
       the stale copy in L2 or buffer rows not yet written, and the slot is
       marked clean with wrong data.
     - High
     - The buffer entry is reserved under the victim's address when the
       back end takes the victim's transfer, in order with every later
       transfer. A fill from an entry waits until its spill has written all
       16 rows, and the entry stays until every fill from it has read its
       last row.
     - ``+test=evict``, ``+test=random +seed=1``,
       ``+test=random +seed=2``, ``make model`` (message model, newest data
       and drain order) and ``make model-faults`` (forwarding from an entry
       still being spilled, or from the oldest entry)
   * - DR4
     - An uncorrectable word on a spill, a buffer forward or a result is
       encoded again as good data, and neither the engine nor L2 can mark a
       bad row. An engine that withholds a bad result leaves the write use
       open for ever.
     - High
     - A poison flag per word through every decode-then-encode path,
       encoded as check bits XOR 0x03. Row error bits ``eng_res_err``,
       ``l2_fill_err`` and ``l2_spill_err``. The engine returns exactly 16
       result rows per accepted operation.
     - ``+test=ecc``
   * - DR5
     - A ``dsp_ready`` that depends on the name cannot be met (195 ps from
       input to output), and a stalled lookup also stalls releases. Sixteen
       squashed operations that hold all 64 slots then deadlock.
     - High
     - ``dsp_ready`` is registered and high only when any lookup can
       complete. Releases have their own valid and slot and are always
       taken.
     - ``+test=squash``, ``make model`` (the cache can always drain, and
       ``dsp_ready`` can always return) and ``make model-faults`` (releases
       made to wait for ``dsp_ready``)
   * - DR6
     - The save-area base is written while four dirty tiles drain. The rest
       drain to the new base over another context's tiles, and cached slots
       hit on the old context's data.
     - Medium
     - Each buffer entry keeps its full tile address. Clearing the enable
       flushes the cache, and a base write while not idle fails with
       ``apb_pslverr`` and no effect.
     - ``+test=flush``
   * - DR7
     - With a central crossbar a cut through the 46 um middle channel meets
       about 3,730 bits against about 3,630 tracks over the whole height at
       full fill.
     - High
     - Port chains that pass every bank in place of the crossbar, write
       encoding in each bank, fill and spill as 256-bit halves, M6 straps
       near 10%. The cut then needs about 2,700 of about 3,970 tracks.
     - Global route of the placed design at full size, with the congestion
       map and overflow recorded in the runs
   * - DR8
     - The replay loop as first planned (64-way select, compare, four-way
       AND and output after the request register) needs about 564 ps
       against 555 ps.
     - Medium
     - Slot decode and tag-name select move into the input cycle, with a
       bypass for a tag written at the same edge. About 360 ps remain after
       the register.
     - Placed and then signed-off setup of ``rsp_*`` in mode ``func`` at
       SS, and ``+test=bypass``
   * - Note
     - The command path from the accepted-operation register to the farthest
       SRAM address pin is about 320 um, not 260.
     - None
     - No change. It fits the cycle with about 450 ps to spare.
     - Signed-off setup at SS
   * - Note
     - Hold into the SRAMs at FF needs about 50 ps on some 2,900 nets, or
       10,000 to 15,000 delay cells if buffers alone fix it.
     - None
     - The SRAM clock pins are balanced with the register tree and run
       about 40 ps early.
     - Signed-off hold at SS and FF, and the placed cell count. In release
       1.0 the SRAM clocks came 4 to 111 ps late and took 15,000 hold cells
       (run22_layout_census). From release 1.1 ``make check-clock`` holds
       the lead, and run24 has 1,103 hold cells ahead of the SRAM inputs.
   * - Note
     - An APB access under way when the core enters reset might both report
       an error and take effect.
     - None
     - The outcome is defined. The access completes with ``apb_pslverr``
       when the reset acts 32 ns or more before it completes, and can
       complete normally when the reset acts later. Every register reads its
       reset value after the core reset, so no write has a lasting effect,
       and a refused access is never carried out later.
     - ``+test=resets``

Second review of the plan
=========================

A second reading of the plan against the requirements gave five more cases.
Each was run on the design as it then stood, by the test named in the table.
Cases that held there were fixed at the cause, and cases that the design
already handled keep their test.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix or finding
     - Covered by
   * - R1
     - Idle is set while a writeback entry still waits on
       ``l2_spill_ready``, or while the fill of a squashed miss is still
       outstanding. After a base change, a miss of the same name is filled
       from the old context's entry, or the late fill rows land in a reused
       slot.
     - High
     - Already handled. The flush's drain waits for every fill, and its
       settle step waits for an empty buffer, whose entries leave only once
       L2 has taken their last row. The specification now says so for
       ``STATUS.idle``.
     - ``+test=flush``
   * - R2
     - An operation that writes a tile replays, and a younger one that
       reads the tile transfers at the edge that ends the replay. No
       accepted operation has a write outstanding, so the younger one hits
       and reads old data. A younger write can pass an older replayed read
       the same way.
     - High
     - The block cannot see program order. The request port now states the
       issue queue's duty: a younger operation that conflicts on a tile with
       an older one may transfer only once the older one has hit. The
       testbench's issue queue keeps the rule, and an assertion checks
       every request against it.
     - ``+test=conflict``
   * - R3
     - The enable clears between two lookups of one operation. Lookups
       stop, the operation holds some uses and can never be requested, its
       counts never reach zero, and the flush never ends.
     - High
     - Held in the design. Lookups are now counted in groups of four, and
       after the enable clears ``dsp_ready`` keeps its usual conditions to
       the end of the open group. The drain waits for the group to end.
       Dispatch finishes every group it begins.
     - ``+test=flush``, ``make model`` and ``make model-faults`` (the
       message model with two-use operations)
   * - R4
     - Many operations share one tile, and its pending-use count wraps to
       zero. The slot becomes a victim while uses are pending, and the
       waiting operations replay for ever.
     - High
     - Already handled. Counts are 7 bits and held between 0 and 127, and
       ``dsp_ready`` is 0 while any count is 126 or more, which leaves room
       for the two lookups in flight.
     - ``+test=squash`` (144 lookups of one tile offered, 127 taken, and
       misses that must leave its slot alone)
   * - R5
     - A double-error word is spilled with fixed check bits. Its syndrome
       then depends on the data, and about 28% of words decode as good or
       corrected.
     - High
     - Already handled. Poison is the word's own check bits XOR 0x03, so
       the syndrome is 0x03 whatever the data.
     - ``+test=ecc`` (poisoned words whose check bits take all 256 values,
       on every poison path)

Faults found at sign-off
========================

The whole sign-off runs on the routed block showed faults that the reviews of
the plan had not. Each was fixed at its cause and taken through the flow.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix or finding
     - Covered by
   * - S1
     - ``l2_fill_valid`` arrives 450 ps into the cycle and drives the fill
       register's clock gates, its 256-bit selects, the staging registers
       and the handshake registers. A clock gate is clocked about 170 ps
       ahead of the registers below it, so the enable had about 200 ps
       where the port budget leaves 420 ps. The path held only with sixteen
       port registers clocked 20 ps late (+14.1 ps at SS in signoff_run20).
     - Medium
     - Rows from L2 pass a port register that loads while a row can be
       accepted, and its valid bit records the transfer. The port then
       drives only the two handshake registers and that bit. Every row from
       L2 takes one cycle more, and the ready pattern is unchanged.
       ``eng_res_valid`` and ``l2_spill_ready`` keep their gate enables,
       with the margins that the specification gives.
     - Every bench run; run19 and signoff_run22 (+70.0 ps on these paths
       at SS)
   * - S2
     - The extraction rules of the full stack, read against the trimmed
       technology, take the wrong tables for wires with metal both below and
       above, and read about 4% less wire capacitance than the derived
       rules. Sign-off then timed the block kinder than the product.
     - Medium
     - Every sign-off corner, and the flow's extraction in the ECO, take the
       derived technology's rules. The derivation stops on rules that lack
       one of the tables that metals 1 to 7 need.
     - rcx_trimmed_stack, ``make check-cases-derive``
   * - S3
     - The placer put the clock gate of a result queue entry by its enable
       logic, about 150 um from its registers, and five port registers below
       it came 38.5 ps after the mean clock arrival, against 30 ps.
     - Medium
     - Before the tree is built, every clock gate more than 20 um from the
       centre of its registers is moved there (36 of 43 on run19). The port
       registers then lie within 26.8 ps of the mean.
     - ``make check-clock``, run19
   * - S4
     - Hold buffers of the smallest drive, and buffers of the electrical
       repair, came out over the 0.32 ns slew limit once routed (up to
       0.41 ns), where the router took a detour that the estimate did not
       see.
     - Low
     - The ECO's electrical repair runs again on each routed extraction,
       with setup and hold after it, until nothing misses.
     - run19, signoff_run22 (electrical)

Review of the clock plan for release 1.1
========================================

The SRAM feeds, the clock wire estimate, the hold margin, the threshold
voltage recovery and the clock check of release 1.1 were read once more
before the release layout, by working cases through them on release 1.0's
routed database. Findings C1, C2 and C5 changed the plan, its text or its
check. C3, C4 and part of C5 are open and listed in the README, with the
checks that would catch them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix or finding
     - Covered by
   * - C1
     - The lead at FF is taken from early clock arrivals, while hold at an
       SRAM input sees the SRAM's late arrival against the register's early
       one. The pessimism removal gives back only 5.6 to 18.7 ps, because
       a feed leaves the tree near its root, so the lead that hold sees is 9
       to 25 ps smaller. The plan also counted 55 ps of SRAM hold, where the
       derate acts on the macros' delays and the check is 50 ps.
     - High
     - The specification gives 50 ps, says which arrivals the window
       holds, and notes that an SRAM at the bottom of the FF window still
       needs a delay cell at some inputs, which sign-off's hold check
       judges. The check still reads early arrivals at FF.
     - ``make check-clock`` on run24, the census of hold cells ahead of the
       SRAM inputs (509, and 594 ahead of logic), signed-off hold at FF
   * - C2
     - The feed was chosen on the placement's estimate at SS alone. On
       release 1.0 the estimate put the SRAM pins 3 ps earlier to 56 ps
       later than the routed extraction at SS, and up to 50 ps off at FF,
       and the lead at FF is not a fixed share of the lead at SS.
     - High
     - Feeds are chosen at both corners, with a lead under 10 ps at FF on
       the estimate counted twice against a feed. Run23, chosen at SS
       alone, failed the window (19.9 ps at SS, 1.5 ps at FF), and run24
       passed it (26.1 to 55.6 ps and 7.2 to 20.8 ps). A second look after
       global routing was not added.
     - run23_sram_lead, run24_fast_lead, ``make check-clock`` on the
       release layout
   * - C3
     - Feeds tap thin nets that registers share. For the eight SRAMs of
       banks 2 and 3 the nearest leaf is fed by a chain of small buffers
       that also clocks ``u_scheduler.bank_cmd``, and up to eight feeds
       hang on one net. The trials time all SRAMs at one level together,
       so the final mix of loads was not timed as a trial.
     - Medium
     - Open. The final set is timed in the repair after the tree and in
       sign-off. Tapping the launching registers' own branch and limiting
       feeds per net were not tried.
     - ``make check-clock`` (port registers within 30 ps), signed-off setup
       and hold in the release run
   * - C4
     - Feed buffers are timed at the tap cell's origin and at the SRAM pin
       before legalization moves them, and a single-buffer feed drives the
       whole wire to the pin from the tap.
     - Medium
     - The specification says where each buffer stands. Legalizing each
       feed before it is timed was not added, so the routed check is what
       counts.
     - ``make check-clock`` on the routed database, sign-off's electrical
       check (slew at the SRAM clock pins)
   * - C5
     - The clock check would pass an SRAM fed below a clock gate, since
       the trace runs through gates. The flow's target mean also counts the
       ``pclk`` registers and the SRAM pins (341.9 ps against the check's
       343.1 ps on release 1.0).
     - Low
     - The clock check now counts the clock gates on each sink's way to its
       port and fails an SRAM clock pin behind one (none in run24, against
       18,307 gated registers). The feed builder taps buffers of the ungated
       tree only. The 1.2 ps difference in the mean is open, inside the
       window.
     - ``make check-clock`` on run24, ``make check-cases-clock`` (an SRAM
       behind a gate)
   * - C6
     - The specification cited run23 before it was recorded.
     - Low
     - Run23, run23b and run24 are recorded with per-stage figures.
     - run23_sram_lead, run23b_scan_by_gate, run24_fast_lead

The same reading found these sound: the 6 ps hold margin (the hand-off and
ECO extractions of release 1.0 differ by -0.16 to +1.29 ps at the 1,500
tightest hold endpoints at FF), hold on the paths out of the SRAMs (at
least 140 ps at FF in run23), the shift mode and ``pclk`` (no ``pclk`` path
reaches an SRAM), and the polarity of the feeds (buffers only).
