===============================
Alphecca-TRC integration notes
===============================

The tile register cache is one hard block per core, 64 on the chip, placed
between the core's issue queue and L2 interface on its west side and the
matrix engine on its east side. It is built on ASAP7 with M8 and M9 removed,
so the block and the core tile around it have M1 to M7 only. The ports are
specified in *Alphecca-TRC ports and registers*, and the design in
*Alphecca-TRC specification*.

The block is not signed off. The whole sign-off run signoff_run20 passed 24
checks on the hand-off layout, setup, hold, static drop, DRC and LVS among
them, and ended with SIGNOFF FAIL because sign-off's four timing audits ran
past its time-out. The README keeps the current state.

Every figure below names the run that made it:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it is
   * - run18
     - The flow at commit 4323614, whose last ECO round is the hand-off
       layout. ``make views`` at commit 9826d8d rebuilt the same database,
       DEF, GDS and netlist.
   * - signoff_run20
     - The whole sign-off run on that layout, with the kit's extraction
       rules at every corner.
   * - views_run21
     - ``make spef liberty sdc view-timing`` at commit b7adf94 on the same
       hand-off database, in a build folder of its own.

Hand-off views
==============

``make views`` builds every view from a clean checkout and the installed
tools, into ``build/flow/``. Each view also has a target of its own.

.. list-table::
   :header-rows: 1
   :widths: 18 26 12 44

   * - View
     - Files
     - Target
     - Contents
   * - GDS
     - ``trc.gds``
     - ``gds``
     - The routed block with cells and SRAM macros merged, no shape above
       M7
   * - LEF abstract
     - ``trc.lef``
     - ``lef``
     - Outline, signal pins, supply pins on M7 and obstructions, described
       under `Outline and pins`_
   * - Liberty
     - ``trc_ss.lib``, ``trc_ff.lib``
     - ``liberty``
     - One cell ``trc`` for each corner, described under `Timing
       models`_
   * - Netlist
     - ``trc.v``
     - ``netlist``
     - The routed netlist with scan, clock tree and hold buffers. Fill,
       tap and decap cells are left out.
   * - SPEF
     - ``trc_ss.spef``, ``trc_tt.spef``, ``trc_ff.spef``
     - ``spef``
     - Parasitics for each corner of sign-off, extracted with the derived
       technology's rules, which sign-off takes at every corner. ASAP7 has
       one set of rules, so the three files hold the same extraction.
   * - SDC
     - ``trc_func.sdc``, ``trc_shift.sdc``
     - ``sdc``
     - The committed constraints of each mode as sign-off reads them, with
       ``scan_en`` held by case analysis in both and the budgets' reference
       register written out, so that no helper script is needed
   * - DEF
     - ``trc.def``
     - ``def``
     - The routed layout, for tools that read DEF
   * - Technology derivation
     - ``flow/tech/derive_platform.py``
     - ``pnr-platform``
     - Described under `Derived technology`_
   * - SRAM power figures
     - This document
     -
     - Described under `Power`_

In views_run21 the LEF abstract, Liberty, SPEF and SDC were written from the
hand-off database of run18. The GDS, DEF and netlist are that database's own.
``make view-timing`` compares the Liberty views with the block, and
``make view-timing-cases`` shows that comparison failing on a view that lacks
a port or a file.

Outline and pins
================

The block is a rectangle of 338.364 by 225.450 um (76,284 um2), with the core
2.16 um inside the outline on every side. It has 3,416 signal pins, all on
the west, east and south edges, and none on the north edge. Along the west
and east edges the bits of a bus alternate between M4 and M6. Each pin is a
shape on the die edge and on a track of its layer, 84 by 24 nm on M4, 70 by
32 nm on M6 and 24 by 84 nm on M5. The table gives the groups in order along
each edge, with their span from the block's south-west corner, as read from
the LEF of views_run21.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 44 20

   * - Edge
     - Layers
     - Pins
     - Group
     - Span (um)
   * - West
     - M4 614, M6 613
     - 1,227
     - L2 spill (``l2_spill_*``)
     - y 2.3 to 102.6
   * -
     -
     -
     - Dispatch (``dsp_*``)
     - y 102.8 to 107.3
   * -
     -
     -
     - Hit and replay (``rsp_hit``, ``rsp_valid``)
     - y 107.5 to 107.7
   * -
     -
     -
     - Request (``req_w``, ``req_c``, ``req_b``, ``req_a``, ``req_ready``,
       ``req_valid``)
     - y 107.9 to 122.4
   * -
     -
     -
     - L2 fill data and handshake (``l2_fill_*``)
     - y 122.7 to 215.3
   * -
     -
     -
     - L2 fill request (``l2_req_*``)
     - y 215.4 to 223.2
   * - East
     - M4 1,035, M6 1,034
     - 2,069
     - Engine C rows (``eng_c_*``)
     - y 2.2 to 57.5
   * -
     -
     -
     - Engine result (``eng_res_*``)
     - y 57.6 to 112.5
   * -
     -
     -
     - Engine B rows (``eng_b_*``)
     - y 112.6 to 167.9
   * -
     -
     -
     - Engine A rows (``eng_a_*``)
     - y 168.0 to 223.3
   * - South
     - M5
     - 120
     - ``scan_in[16:0]``
     - x 159.9 to 163.0
   * -
     -
     -
     - APB inputs (``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_paddr``, ``apb_pwdata``)
     - x 163.2 to 172.0
   * -
     -
     -
     - APB outputs (``apb_prdata``, ``apb_pready``, ``apb_pslverr``)
     - x 172.2 to 178.6
   * -
     -
     -
     - ``pclk``, ``presetn``, ``clk``, ``rst_n``, ``scan_en``
     - x 178.8 to 180.3
   * -
     -
     -
     - ``scan_out[16:0]``
     - x 180.5 to 183.6

The supply pins ``VDD`` and ``VSS`` are the block's M7 straps, 62 of each,
0.576 um wide and running from y 2.151 to 223.299 um. The obstructions cover
the whole outline on M1 to M7 (and on the threshold-voltage implant layers),
because the block's grid and buses use those layers everywhere. The chip
cannot route over the block, and its wiring must reach each pin from outside
the outline on the pin's own layer.

Port budgets
============

The neighbours' budgets are the specification's, each the part of the
900 ps cycle that the neighbour may use outside the block. The block was
closed against them in both modes, and in ``shift`` the functional ports keep
them against the 10 ns shift clocks.

.. list-table::
   :header-rows: 1
   :widths: 36 20 20 24

   * - Neighbour and ports
     - Into the block
     - Out of the block
     - Clock
   * - Issue queue (``req_*``, ``rsp_*``, ``dsp_*``)
     - 360 ps
     - 315 ps
     - ``clk``
   * - L2 (``l2_*``)
     - 450 ps
     - 450 ps
     - ``clk``
   * - Engine (``eng_*``)
     - 405 ps
     - 405 ps
     - ``clk``
   * - APB (``apb_*``)
     - 4 ns
     - 4 ns
     - ``pclk``
   * - Scan chains 0 to 15 (``scan_in``, ``scan_out``)
     - 270 ps, 3 ns in ``shift``
     - 270 ps, 3 ns in ``shift``
     - ``clk``
   * - Scan chain 16
     - 3 ns
     - 3 ns
     - ``pclk``

A budget counts from the mean clock arrival at the block's registers, not
from the clock pin. An input budget of 360 ps means that the data reach the
pin at most 360 ps after the clock edge reaches the block's registers on
average, and an output budget of 315 ps leaves the neighbour 315 ps from the
time that the data leave the pin less the same mean. The written SDC of each
mode sets every port delay against ``-reference_pin`` of the register whose
arrival is nearest that mean at SS and at FF. ``rsp_hit`` is the one output
that is not straight from a register. It leaves the block with the 315 ps
budget in the cycle after the request registers.

Timing models
=============

The two Liberty views stand for the routed block at SS (0.63 V, 100 C) and
FF. Each was written in a session with only its own corner loaded, because
with several corners loaded every view takes the slow clock-to-output. Each
was written from the functional constraints without ``set_driving_cell``,
which would otherwise count the driving cell's delay into every arc, and with
``scan_en`` left free, so that the views also carry the arcs of ``scan_en``
and the scan ports. The top holds ``scan_en`` by case analysis in each mode,
as the block's own constraints do.

The views hold the block's setup and hold at its inputs with the block's
derates (5% OCV, 10% on the typical-only SRAM views) already in them, but
its clock-to-output arcs without derate. The top must therefore derate the
block's cell delays by 5% early and late as it does every other cell, and
must not derate its checks (``-cell_check``). A top that left the block out
of its cell derate would see every output about 5% too early for setup and
too late for hold, by 13 to 38 ps at SS.

``make view-timing`` times each port of a list both ways at SS and FF in
openroad: the block from its own netlist, SPEF and committed functional
constraints, and the view in a wrapper with the same clock, driver
(``BUFx4_ASAP7_75t_L``) and 5 fF load and the top's 5% cell derate. Each
port is timed against its clock's edge at the clock pin, with no
uncertainty. It fails where the view is kinder to the top than the block by
more than 5 ps, or lacks a port or a file, and notes where the view is
harsher. In views_run21 it passed at both corners. The table gives one or two
ports of each interface (ps, block against view).

.. list-table::
   :header-rows: 1
   :widths: 26 12 16 16 15 15

   * - Port
     - Check
     - SS block
     - SS view
     - FF block
     - FF view
   * - ``req_valid``
     - setup
     - 42.1
     - 42.5
     - 8.1
     - 8.2
   * -
     - hold
     - 225.2
     - 225.4
     - 156.8
     - 156.9
   * - ``req_a_name[0]``
     - setup
     - -150.9
     - -150.9
     - -107.9
     - -108.0
   * -
     - hold
     - 246.3
     - 246.6
     - 162.7
     - 162.8
   * - ``rsp_hit``
     - latest out
     - 802.2
     - 802.3
     - 471.4
     - 471.7
   * -
     - earliest out
     - 578.9
     - 578.8
     - 350.8
     - 350.5
   * - ``dsp_ready``
     - latest out
     - 790.3
     - 791.3
     - 467.0
     - 467.4
   * -
     - earliest out
     - 554.6
     - 554.6
     - 319.1
     - 318.9
   * - ``l2_fill_valid``
     - setup
     - 32.6
     - 34.9
     - 26.6
     - 28.4
   * -
     - hold
     - 239.1
     - 237.9
     - 145.7
     - 144.3
   * - ``l2_fill_data[0]``
     - setup
     - -85.6
     - -78.5
     - -64.0
     - -61.1
   * -
     - hold
     - 204.1
     - 215.2
     - 130.0
     - 135.2
   * - ``l2_spill_data[511]``
     - latest out
     - 558.5
     - 559.0
     - 322.4
     - 322.9
   * -
     - earliest out
     - 485.0
     - 485.0
     - 281.0
     - 281.1
   * - ``eng_a_data[0]``
     - latest out
     - 501.9
     - 502.7
     - 291.8
     - 292.2
   * -
     - earliest out
     - 426.9
     - 426.8
     - 251.7
     - 251.8
   * - ``eng_res_data[511]``
     - setup
     - -109.3
     - -109.5
     - -81.9
     - -82.0
   * -
     - hold
     - 220.4
     - 220.7
     - 153.3
     - 153.4
   * - ``apb_psel``
     - setup
     - 313.1
     - 313.0
     - 158.9
     - 158.1
   * -
     - hold
     - -12.5
     - -6.5
     - -0.3
     - 3.4
   * - ``apb_prdata[31]``
     - latest out
     - 311.0
     - 313.1
     - 164.2
     - 166.5
   * -
     - earliest out
     - 266.8
     - 268.6
     - 143.5
     - 145.4

Of the 32 ports of the default list, 26 agree within 1 ps at both corners.
The rest differ where a port's own wire is long. The view lumps that wire
into the pin's capacitance for the driver outside, and takes its internal
timing from an ideal ramp at the pin, while the block times the driver's
waveform through the wire's resistance. ``l2_fill_data[0]`` reaches a weak
first inverter over 12.7 fF of wire, so its setup and hold are 7 and 11 ps
harsher in the view at SS. ``pclk`` reaches its root buffer over 13.2 fF,
which moves the APB figures by 2 to 6 ps, harsher for setup at the inputs
and kinder by about 2 ps for hold at ``apb_prdata`` and ``apb_pready``.
``l2_fill_valid`` and ``dsp_valid`` differ by up to 2.3 ps in the same way.
No difference kinder to the top than 2.0 ps was found.

Clocks
======

``clk`` is the core clock at 900 ps and ``pclk`` the APB clock at 10 ns. They
are asynchronous to each other, and the block crosses between them itself.
Both pins are at mid-south. Each clock has a tree of its own, and the SRAM
clock pins hang on the leaves of the register tree. The table gives the
clock arrival from the clock pin, midway between early and late, as the port
budgets take it, in views_run21.

.. list-table::
   :header-rows: 1
   :widths: 16 22 8 27 27

   * - Clock
     - Sinks
     - Count
     - SS least, mean, most (ps)
     - FF least, mean, most (ps)
   * - ``clk``
     - Registers
     - 23,702
     - 328.7, 349.3, 416.1
     - 196.7, 211.4, 256.7
   * - ``clk``
     - SRAM clock pins
     - 25
     - 352.1, 380.7, 416.1
     - 215.6, 234.0, 256.7
   * - ``pclk``
     - Registers
     - 124
     - 84.6, 85.4, 87.2
     - 48.8, 49.9, 51.4

The spread at the ``clk`` registers (87 ps at SS) includes ten clock buffers
of the ECO that clock sixteen port registers about 20 ps late. The registers
on port paths lie within 27.4 ps of the mean (``make check-clock`` on run18),
inside the specification's 30 ps. The SRAM clock pins arrive 3 to 67 ps after
the registers' mean at SS.

The top must balance its tree to the mean at the registers: the neighbours'
registers must see the edge when the block's registers do on average, which
is 349 ps after the edge at the block's ``clk`` pin at SS and 211 ps at FF.
The Liberty views give the same insertion delay in their clock-tree arcs
(317 to 417 ps at SS and 191 to 258 ps at FF, for a clock slew of about
15 ps at the pin). A top whose edge at the block's pin is early or late by
some amount shifts every budget above by that amount. The ``clk`` pin loads
2.8 fF at SS and the ``pclk`` pin 13.2 fF.

Scan and modes
==============

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Port
     - Use
   * - ``scan_en``
     - 1 in ``shift``, 0 in ``func``. It also opens every clock gate.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - Chains 0 to 15 on ``clk``, about 1,480 flops each
   * - ``scan_in[16]``, ``scan_out[16]``
     - Chain 16 on ``pclk``, 124 flops

In ``shift`` both clocks run at 10 ns (100 MHz) and ``scan_en`` is 1. The
chains are stitched by location and each stays on one clock, so they need no
lockup latches. The kit's scan flop has only an inverted output, so every
stage passes on the complement, and the pattern generator must take the
inversion from the netlist. Every flop of the block is on a chain, the reset
synchronizers included. In ``func`` the top must hold ``scan_en`` at 0, and
the written SDC of ``func`` holds it there by case analysis.

Resets
======

``rst_n`` is the core reset and ``presetn`` the APB reset, both active low.
Each passes a two-flop synchronizer in its own domain (``u_core_reset_sync``
on ``clk``, ``u_apb_reset_sync`` on ``pclk``), and the synchronizer's output
resets that domain's flops synchronously. Either may be asserted and released
at any time, in any order. Each needs its clock running and must be held for
at least four cycles of that clock. The block enters and leaves a reset two
or three cycles of its clock after the pin changes. The wire from each reset
pin to its first synchronizer stage is bounded to 900 ps, and has no hold
check.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset alone
     - Effect
   * - ``rst_n``
     - Clears every tag, count, stream, queue and writeback entry and every
       register behind APB. Every ready and valid output of the core ports
       falls in the first cycle of the reset, so no port accepts or offers a
       transfer while the logic behind it is in reset. The APB slave keeps
       working and answers every access that starts during the reset with
       ``apb_pslverr``. An access that the reset meets shortly before it
       completes can still complete without error, but its write does not
       survive the reset.
   * - ``presetn``
     - Resets only the APB slave. ``apb_pready`` and ``apb_pslverr`` are
       held low, and the core keeps running with its registers.

Power
=====

The product has no M8 or M9, so the chip's supply reaches the block only
through the package redistribution layer, landing on the block's M7 straps.
The block's analysis assumes feed points on those straps in a 30 um array
for each rail, as ``signoff/trc.feeds.toml`` lists them. The chip's feed must
land on these points or be at least as dense.

.. list-table::
   :header-rows: 1
   :widths: 10 14 46 30

   * - Rail
     - Feed points
     - x (um)
     - y (um)
   * - ``VDD``
     - 77 (11 by 7)
     - 20.136, 47.136, 79.536, 106.536, 138.936, 171.336, 198.336, 230.736,
       257.736, 290.136, 317.136
     - 22.725 to 202.725 every 30
   * - ``VSS``
     - 96 (12 by 8)
     - 3.160, 35.560, 62.560, 94.960, 121.960, 154.360, 186.760, 213.760,
       246.160, 273.160, 305.560, 332.560
     - 7.725 to 217.725 every 30

Each feed point is a 0.576 um square on a strap. The grid below them is the
block's own.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Layer
     - Straps
   * - M7
     - A ``VDD`` and ``VSS`` pair every 5.4 um, 0.576 um wide, the block's
       supply pins
   * - M6
     - A pair every 4.86 um, 0.288 um wide, with a further pair between each
       two over the writeback buffer's check macros and 20 um around them
   * - M5
     - A pair every 2.7 um, 0.216 um wide, over the cells and the macros
   * - M1, M2
     - Cell rails on every row

The static drop of signoff_run20, measured from those feed points to the
cells and macros, is 2.39% on ``VDD`` (16.7 mV of 0.7 V) and 2.22% on
``VSS`` (15.5 mV), against the specification's 3% per rail, with 252.7 mW in
all. It is an estimate, because the macros' power rests on their abstract
views. The worst cells lie at the writeback buffer's three stacked check
macros. The block spends its drop from the feed points down, and the drop of
the package and anything above the feed points adds to it. If the chip holds
3% from its bumps, the block leaves it 0.61% on ``VDD`` and 0.78% on ``VSS``.

Sign-off's analysis took each SRAM's Liberty power at the sustained workload
(TT, 0.7 V) and added the estimate that the limits give for it with every
macro active. The macros' Liberty is typical-only and abstract, so every
figure in the table is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 28 10 22 18 22

   * - Macro
     - Count
     - Liberty at the workload, mW each (estimate)
     - Added from the limits, mW each (estimate)
     - In the drop analysis, mW each (estimate)
   * - ``fakeram_256x128``
     - 16
     - 3.29 (3.15 to 3.48)
     - 6
     - 9.29
   * - ``fakeram_256x64``
     - 4
     - 3.21 (3.16 to 3.27)
     - 3
     - 6.21
   * - ``fakeram7_64x256``
     - 2
     - 3.12
     - 4
     - 7.12
   * - ``fakeram7_64x28``
     - 3
     - 3.12
     - 1
     - 4.12
   * - All 25
     -
     - 81.1 in all
     - 119 in all
     - 200.1 in all

Most of each macro's Liberty power is about 3.0 mW of internal power at its
clock pin, the same for every size, and 0.13 mW of leakage. The cells
and wires add 52.6 mW at the workload.

Derived technology
==================

The block is built on a technology that a script derives from the installed
ASAP7 kit at build time, and the top must be built on the same one, from the
same script and kit. ``make pnr-platform`` runs ``flow/tech/derive_platform.py``
and writes the result to ``build/platform/asap7``. Files that it does not
change stay links into the kit. It removes V7, M8, V8 and M9, and with them
V9 and the pad layer, which stand on M9, from these files:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Change
   * - Technology LEF
     - The layers, and every via and via rule that names one of them
   * - ``setRC.tcl``
     - Their layer and via RC
   * - ``rcx_patterns.rules``
     - The tables of metals above M7 and of neighbours above M7, with the
       layer count set to 7
   * - KLayout technology
     - Their layer map entries and connections
   * - ``make_tracks.tcl``
     - Their tracks

The script then checks its result and stops with an error when any check
fails: the technology LEF defines none of the removed layers and names none
of them in a via, its routing layers are exactly M1 to M7, the RC script sets
M1 to M7 and nothing removed, the extraction rules count seven layers with a
table for each of M1 to M7 and none above, the layer map keeps M7 and maps
nothing removed, and no tracks are made above M7. ``--check-only`` runs the
checks alone on a derived folder. Sign-off takes the derived extraction rules
at every corner from commit 7fba8c8 on, and the SPEF views are extracted
with them.

Rules for the neighbours
========================

Issue queue
-----------

Dispatch sends one lookup for every use of a tile and keeps the slot that
comes back. Every use of an operation is backed by a count from its lookup,
and a use that will not reach the request port (a squashed operation) must
be released on ``dsp_rel_valid``. A request may name only slots whose counts
it holds, and a replayed operation keeps its counts and is sent again.
Dispatch sends the four lookups of an operation in a row and always finishes
a group of four that it has begun, also for an operation squashed in the
meantime. An issue queue may send an operation that conflicts on a tile with
an older one (one of the two writes it) only once the older one has hit,
since the block cannot see program order.

L2
--

L2 returns the 16 rows of each fill in order, row 0 first, and the fills in
the order of their requests. Up to four fill requests are outstanding, and
the fill port takes at most one row every other cycle. L2 must return, for
each fill request, the data of every spill of that tile address whose last
row (``l2_spill_last``) it accepted at an earlier edge. Rows with
``l2_fill_err`` are stored poisoned, and rows that leave with
``l2_spill_err`` hold uncorrectable or poisoned words, so L2 should keep
that mark with the data.

Engine
------

The engine takes every row on ``eng_a``, ``eng_b`` and ``eng_c`` in the cycle
it appears, because those outputs have no ready. It must return exactly 16
result rows for every accepted operation, in acceptance order, and within an
operation in row order from the operation's result start row, only after the
operation's first row has gone out. A bad result row is sent with
``eng_res_err`` and never withheld, or the operation's write stays open and
a flush never finishes.

APB
---

The APB slave reaches the registers through a handshake with the core clock,
so every access has wait states (up to eight ``pclk`` cycles in simulation,
nine for the first access after ``presetn`` rises). After reset software
writes BASE and then sets ``CTRL.enable``. To change context it clears the
enable, waits for ``STATUS.idle``, writes BASE and sets the enable again.

What was not run or checked
===========================

* No top exists yet. The LEF abstract, Liberty views and GDS have not been
  placed, routed or checked in one, so whether a top's router reaches the
  pins inside the full-outline obstructions, and whether the merged GDS
  passes the kit's rules there, is untried.
* ``make view-timing`` compares the 32 ports of its default list. The
  figures of the views were not compared with sign-off's own timing, which
  extracts and reads the constraints in its own sessions.
* No Liberty view was written at TT, and none for ``shift``. The TT SPEF is
  for sign-off's typical corner.
* The SDC's reference register is chosen with both corners loaded.
  Sign-off chooses it in each corner's session, and may take another
  register within a few ps of the mean.
* signoff_run20 extracted with the kit's rules for the full stack, which read
  4.2% less wire capacitance on this layout than the derived rules that the
  views and later sign-off runs take. Its timing and drop figures have not
  been repeated with the derived rules.
* Power and drop are static, at TT with the workload's activity. Dynamic drop
  and electromigration were not analysed, and the kit gives no current
  limits.
* All SRAM timing and power rests on typical-only abstract views, and the
  timing figures that involve a macro are estimates.
