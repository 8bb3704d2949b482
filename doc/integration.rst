===============================
Alphecca-TRC integration notes
===============================

The tile register cache is one hard block per core, 64 on the chip, placed
between the core's issue queue and L2 interface on its west side and the
matrix engine on its east side. It is built on ASAP7 with M8 and M9 removed,
so the block and the core tile around it have M1 to M7 only. The ports are
specified in *Alphecca-TRC ports and registers*, and the design in
*Alphecca-TRC specification*.

The block is signed off and released as 1.0. The whole sign-off run
signoff_run25 on run21's hand-off layout gave SIGNOFF PASS: 28 checks
passed, among them setup, hold, static drop, DRC, LVS, the four timing
audits and the die-area goal. The worst setup in its timing is +9.5 ps in
mode ``func`` at SS, and the worst hold +11.3 ps at FF. ``make signoff`` from
a clean checkout (signoff_run26) rebuilt the same layout and views and gave
the same figures, and the release run signoff_run27 gave
SIGNOFF PASS with them. *Alphecca-TRC
release 1.0* lists what is delivered and the views' known limitations, and
the README keeps the current state.

Every figure below names the run that made it:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it is
   * - run21
     - The flow at commit f8191f3, rebuilt from the floorplan with the
       outline held at the die-area goal, and its ECO, which puts a buffer
       back at the pin of every input whose loads are not one buffer within
       10 um of it (438 ports). The last ECO round is the hand-off layout,
       at +7.56 ps of setup and +11.27 ps of hold in the flow's own timing
       with no slew or capacitance miss. ``make checks`` on that database
       gives the clock tree and strap figures named after it.
   * - views_run24
     - The LEF abstract, Liberty, SPEF and SDC that ``make views`` wrote
       from run21's hand-off database at commit f8191f3, and
       ``make view-timing`` on them.
   * - signoff_run25
     - The whole sign-off run on run21's layout at commit 18c5407, with the
       derived technology's extraction rules at every corner.
   * - run20
     - The ECO at commit 15488d8 on run19's routed database, which first put
       the port buffers back, on the earlier outline of 339.228 by 226.260 um
       (76,754 um2).
   * - views_run22, signoff_run22
     - The views and the whole sign-off run on run19's layout at commit
       87d847b, before the port buffers, with ``make view-timing-cases`` in
       views_run22.

For a new layout the figures are read again from the same places: pins and
outline from ``build/flow/trc.lef``, port timing and clock arrival from the
tables that ``make view-timing`` leaves in ``build/flow/view_timing``, skew at
the port registers from ``make check-clock``, and drop and power from the
``ir`` and ``power`` reports of a whole sign-off run.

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

In views_run24 the LEF abstract, Liberty, SPEF and SDC were written from
run21's hand-off database, and the GDS, DEF and netlist are that database's
own. ``make view-timing`` compares the Liberty views with the block, and
``make view-timing-cases`` shows that comparison failing on a view that lacks
a port or a file, or strays from the block. Both of its bad inputs failed as
expected, last at commit 59a49c8 on the build of views_run24.

Outline and pins
================

The block is a rectangle of 338.256 by 225.450 um (76,260 um2) in run21,
with the core (333.936 by 221.130 um) 2.16 um inside the outline on every
side. The outline is held at the die-area goal of the RTL freeze
(76,300 um2), and since the netlist has grown after the freeze, the
starting utilization is 60.4%. The block has 3,416 signal pins, all on the
west, east and south edges, and none on the north edge. Along the west and
east edges the bits of a bus alternate between M4 and M6. Each pin is a
shape on the die edge and on a track of its layer, 84 by 24 nm on M4, 70 by
32 nm on M6 and 24 by 84 nm on M5. The table gives the groups in order along
each edge, with the span of their pin centres from the block's south-west
corner, as read from the LEF of views_run24. The pins are spread along the
edges, so on the shorter west and east edges of run21 they lie up to 0.8 um
further south than on run20's outline, and the south groups have not moved.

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
0.576 um wide and running from y 2.151 to 223.299 um in views_run24. The
obstructions cover the whole outline on M1 to M7 (and on the
threshold-voltage implant layers), because the block's grid and buses use
those layers everywhere. The chip cannot route over the block, and its
wiring must reach each pin from outside the outline on the pin's own layer.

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
time that the data leave the pin less the same mean. The arrival is taken
midway between early and late. ``rsp_hit`` is the one output that is not
straight from a register. It leaves the block with the 315 ps budget in the
cycle after the request registers.

The written SDC of each mode sets every port delay against
``-reference_pin`` of one register for each clock, chosen with both corners
loaded as the register nearest the mean at SS and at FF. In views_run24 both
modes name the same two, whose clock pins arrive as follows (ps from the
clock pin, the registers' mean in parentheses):

.. list-table::
   :header-rows: 1
   :widths: 12 40 24 24

   * - Clock
     - Reference register
     - SS
     - FF
   * - ``clk``
     - ``g_bank[1].u_bank.row_data[155]``
     - 317.3 (317.2)
     - 189.5 (189.4)
   * - ``pclk``
     - ``u_apb.read_data[25]``
     - 93.2 (93.3)
     - 54.8 (54.7)

Sign-off chooses its own reference register in each corner's session. In
signoff_run25 it took, in both modes, ``u_port_chain.spill_out_data[129]``
(319.0 ps) at SS and ``u_regs.corrected_count[5]`` (188.8 ps) at FF for
``clk``, and ``u_apb.apb_req_addr[0]`` (93.3 ps) at SS and
``u_apb.apb_req_addr[1]`` (54.7 ps) at FF for ``pclk``, with the arrivals
read in the same session as the table. The budgets of the written SDC
therefore lie within 1.7 ps of sign-off's.

Timing models
=============

The two Liberty views stand for the routed block at SS (0.63 V, 100 C) and
FF (0.77 V, 0 C). Each was written in a session with only its own corner
loaded, because with several corners loaded every view takes the slow
clock-to-output. Each was written from the functional constraints without
``set_driving_cell``, which would otherwise count the driving cell's delay
into every arc, and with ``scan_en`` left free, so that the views also carry
the arcs of ``scan_en`` and the scan ports. The top holds ``scan_en`` by case
analysis in each mode, as the block's own constraints do.

In views_run24 the session of each view read only its own corner's
libraries, and the constraints that it read had no ``set_driving_cell``. The
fast view's clock-to-output is the fast corner's. At ``eng_a_data[0]``, for
20 ps of clock slew at the pin and 5.76 fF of load, the latest rising output
comes 462.3 ps after the clock edge in ``trc_ss.lib`` and 266.4 ps after it
in ``trc_ff.lib``.

The views hold the block's setup and hold at its inputs with the block's
derates (5% OCV, 10% on the typical-only SRAM views) already in them, but
its clock-to-output arcs without derate. The top must therefore derate the
block's cell delays by 5% early and late as it does every other cell, and
must not derate its checks (``-cell_check``). A top that left the block out
of its cell derate would see every output about 5% too early for setup and
too late for hold, by 11 to 38 ps at SS in views_run24.

``make view-timing`` times every port of the block both ways at SS and FF in
openroad: the block from its own netlist, SPEF and committed functional
constraints, and the view in a wrapper with the same clock, driver
(``BUFx4_ASAP7_75t_L``) and 5 fF load and the top's 5% cell derate. Each
port is timed against its clock's edge at the clock pin, with no
uncertainty, and the reset inputs are left out because no clock reaches
them. It fails where the view is kinder to the top than the block by more
than 5 ps, or lacks a port or a file, and notes where the view is harsher.

In views_run24 it compared 3,412 ports (1,194 inputs and 2,218 outputs) and
passed at both corners. Of these ports, 3,321 agree within 1 ps at both
corners, and no input asks more than 0.26 ps less hold in the view than in
the block at SS, or 0.13 ps at FF. The setup that the view asks at an input
lies between 1.44 ps less and 9.37 ps more than the block's at SS, and
between 1.57 ps less and 2.31 ps more at FF. The table gives one or two
ports of each interface (ps, block against view). A negative setup, as at
``req_a_name[0]``, means that the data may reach the pin after the edge
reaches the ``clk`` pin, since the registers see that edge about 317 ps
later at SS.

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
     - 92.8
     - 92.9
     - 33.3
     - 33.3
   * -
     - hold
     - 192.9
     - 193.0
     - 130.0
     - 130.2
   * - ``req_a_name[0]``
     - setup
     - -100.4
     - -100.5
     - -79.0
     - -79.1
   * -
     - hold
     - 196.5
     - 196.6
     - 131.3
     - 131.5
   * - ``rsp_hit``
     - latest out
     - 734.8
     - 735.1
     - 416.2
     - 416.5
   * -
     - earliest out
     - 532.3
     - 525.3
     - 310.2
     - 305.2
   * - ``dsp_ready``
     - latest out
     - 714.8
     - 714.8
     - 421.6
     - 421.9
   * -
     - earliest out
     - 477.3
     - 477.0
     - 278.9
     - 279.0
   * - ``l2_fill_valid``
     - setup
     - 33.0
     - 32.9
     - -0.5
     - -0.7
   * -
     - hold
     - 191.9
     - 192.1
     - 122.9
     - 123.1
   * - ``l2_fill_data[0]``
     - setup
     - -74.2
     - -74.3
     - -69.7
     - -69.8
   * -
     - hold
     - 184.5
     - 184.6
     - 124.4
     - 124.6
   * - ``l2_fill_data[460]``
     - setup
     - -65.9
     - -65.7
     - -47.4
     - -47.5
   * -
     - hold
     - 162.4
     - 162.3
     - 101.9
     - 102.0
   * - ``l2_spill_data[511]``
     - latest out
     - 489.8
     - 490.4
     - 283.4
     - 283.9
   * -
     - earliest out
     - 418.4
     - 418.2
     - 245.3
     - 245.3
   * - ``eng_a_data[0]``
     - latest out
     - 487.5
     - 488.3
     - 279.8
     - 280.1
   * -
     - earliest out
     - 413.0
     - 412.8
     - 241.4
     - 241.6
   * - ``eng_res_data[511]``
     - setup
     - -100.2
     - -100.3
     - -74.7
     - -74.8
   * -
     - hold
     - 207.2
     - 207.5
     - 134.3
     - 134.5
   * - ``apb_psel``
     - setup
     - 343.8
     - 343.0
     - 183.1
     - 181.8
   * -
     - hold
     - -59.4
     - -53.0
     - -27.7
     - -23.6
   * - ``apb_prdata[31]``
     - latest out
     - 339.7
     - 341.7
     - 179.5
     - 181.4
   * -
     - earliest out
     - 295.9
     - 297.4
     - 157.1
     - 158.7

On run19's layout the same comparison (views_run22) failed at 41 inputs, where
the view asked 5.0 to 12.2 ps less hold than the block at SS and up to 7.0 ps
less at FF. Hold repair had turned their port buffers into delay cells, which
legalization then moved up to 100 um inside the crowded edges, so each of
these pins carried a long wire to its first cell. The view lumps such a wire
into the pin's capacitance (13.0 to 29.2 fF there), and that split of the
wire's delay between the outside driver and the block is the kinder one for
hold. Since run20 the ECO removes the cause in the layout. Every input whose
loads are not one buffer within 10 um of its pin gets a buffer at the pin
again, and the later repairs leave it alone (438 inputs in run21). In run21
the loads of every input lie within 15.2 um of its pin (the x and y
distances added), apart from ``pclk``'s clock tree root, and no data input
of ``trc_ss.lib`` has more than 5.4 fF of pin capacitance
(``apb_paddr[11]``). The top can therefore time hold at every input with the
views as they are.

In the block itself hold is far from binding at any input. In views_run24
the largest hold of a ``clk`` input is 248.6 ps at SS (``eng_res_data[190]``)
and 139.2 ps at FF (``l2_spill_ready``), and a neighbour that keeps its
budget of 0 ps for hold changes its data no earlier than the registers' mean
arrival, 69 ps and 50 ps later.

The ``pclk`` ports (APB and scan chain 16) differ by up to 6.3 ps in
views_run24. Every ``pclk`` output leaves 1.0 to 2.2 ps later in the view at
SS (1.5 to 2.3 ps at FF), which is harsher for the latest output and kinder
by up to 1.7 ps for the earliest (also 1.7 ps at FF). The ``pclk`` inputs
ask 0.6 to 1.4 ps less setup (0.9 to 1.6 ps at FF) and 1.3 to 6.3 ps more
hold (``apb_psel``) in the view at SS (1.4 to 4.0 ps at FF). The ``pclk`` pin
loads 12.5 fF at SS, mostly the wire to its root buffer 67.3 um from the pin,
and we take these to be the same effect at the clock pin, but they were not
traced.

Three more differences are harsher in the view. ``l2_req_ready`` asks 9.4 ps
more setup in the view at SS (2.3 ps at FF) with its hold within 0.3 ps, the
earliest ``rsp_hit`` leaves 7.1 ps earlier in the view at SS (4.9 ps at FF),
and ``req_c_slot[3]`` asks 5.5 ps more hold in the view at SS (0.4 ps at
FF). None was traced to the arc that makes the difference. Five more
``clk`` outputs (``scan_out[11]``, ``scan_out[13]`` and three bits of
``eng_c_data``) leave up to 1.2 ps later in the view at SS.

Clocks
======

``clk`` is the core clock at 900 ps and ``pclk`` the APB clock at 10 ns. They
are asynchronous to each other, and the block crosses between them itself.
Both pins are at mid-south. Each clock has a tree of its own, and the SRAM
clock pins hang on the leaves of the register tree. The table gives the
clock arrival from the clock pin, midway between early and late as the port
budgets take it, in views_run24, read in the session that
``make view-timing`` sets up for the block.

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
     - 24,191
     - 297.9, 317.2, 355.5
     - 174.3, 189.4, 204.8
   * - ``clk``
     - SRAM clock pins
     - 25
     - 320.0, 362.4, 424.2
     - 192.7, 213.6, 241.0
   * - ``pclk``
     - Registers
     - 124
     - 92.3, 93.3, 94.3
     - 53.6, 54.7, 55.9

The ``latency`` rows that ``make view-timing`` writes count the SRAM clock
pins among the registers as well (24,216 sinks of ``clk``), so their most is
an SRAM's. The registers alone, as in the table, were read in a session set
up the same way.

The skew at the ``clk`` registers is 57.7 ps at SS and 30.5 ps at FF in
views_run24. ``make check-clock`` on run21 takes the late arrival at SS and
gives 323.0 to 380.3 ps at the ``clk`` registers, a mean of 343.1 ps and a
skew of 57.3 ps, and 98.6 to 100.9 ps (mean 99.7 ps, skew 2.3 ps) at the
``pclk`` registers. Only the registers on port paths are held to the mean,
within the specification's 30 ps. The 5,776 of them on ``clk`` lie within
22.0 ps of it and the 87 on ``pclk`` within 1.1 ps. The SRAM clock pins
arrive 3.7 to 111.0 ps after the registers' mean at SS (346.8 to 454.1 ps
from the clock pin).

The top must balance its tree to the mean at the registers: the neighbours'
registers must see the edge when the block's registers do on average, which
is 317 ps after the edge at the block's ``clk`` pin at SS and 189 ps at FF
in views_run24. The Liberty views carry the earliest and latest insertion
delay as clock-tree arcs (287 and 426 ps at SS, 170 and 242 ps at FF, for
15 ps of clock slew at the pin). A top whose edge at the block's pin is
early or late by some amount shifts every budget above by that amount. The
``clk`` pin loads 2.8 fF at SS and the ``pclk`` pin 12.5 fF.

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
     - Chains 0 to 15 on ``clk``, 1,511 or 1,512 flops each in run21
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
land on these points or be at least as dense. ``make feed-points`` on run21
gives the same points as before, and every point lies on a strap of its own
rail in the LEF of views_run24.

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

In run21 the straps take 27.6% of the M7 tracks over the core and 18.1% of
the M6 tracks, against the specification's 30% and 20%.

The static drop of signoff_run25, measured from those feed points to the
cells and macros, is 2.39% on ``VDD`` (16.7 mV of 0.7 V) and 2.22% on
``VSS`` (15.6 mV), against the specification's 3% per rail, with 252 mW in
all. It is an estimate, because the macros' power rests on their abstract
views. The worst points of both rails lie at the writeback buffer's three
stacked check macros. The block spends its drop from the feed points down,
and the drop of the package and anything above the feed points adds to it.
If the chip holds 3% from its bumps, the block leaves it 0.61% on ``VDD`` and
0.78% on ``VSS``.

Sign-off's analysis took each SRAM's Liberty power at the sustained workload
(TT, 0.7 V) and added the estimate that the limits give for it with every
macro active. The macros' Liberty is typical-only and abstract, so every
figure in the table is an estimate. The figures are those of signoff_run25.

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
     - 3.32 (3.15 to 3.54)
     - 6
     - 9.32
   * - ``fakeram_256x64``
     - 4
     - 3.23 (3.16 to 3.28)
     - 3
     - 6.23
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
     - 81.6 in all
     - 119 in all
     - 200.6 in all

Most of each macro's Liberty power is about 3.0 mW of internal power at its
clock pin, the same for every size, and 0.13 mW of leakage. The cells and
wires add 51.9 mW at the workload.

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
* The differences at the ``pclk`` ports, at ``l2_req_ready``, ``rsp_hit``
  and ``req_c_slot[3]`` were not traced to the arcs that make them.
* The figures of the views were not compared with sign-off's own timing,
  which extracts and reads the constraints in its own sessions. Only the
  reference registers were compared, at SS and FF.
* No Liberty view was written at TT, and none for ``shift``. The TT SPEF is
  for sign-off's typical corner.
* signoff_run25 gives the frozen, rebuilt, antenna, levels, faults and
  record checks as not applicable.
* Power and drop are static, at TT with the workload's activity. Dynamic drop
  and electromigration were not analysed, and the kit gives no current
  limits.
* All SRAM timing and power rests on typical-only abstract views, and the
  timing figures that involve a macro are estimates.
