===============================
Alphecca-TRC integration notes
===============================

The tile register cache is one hard block per core, 64 on the chip, placed
between the core's issue queue and L2 interface on its west side and the
matrix engine on its east side. It is built on ASAP7 with M8 and M9 removed,
so the block and the core tile around it have M1 to M7 only. The ports are
specified in *Alphecca-TRC ports and registers*, and the design in
*Alphecca-TRC specification*.

The block is not signed off. The whole sign-off run signoff_run22 on
run19's hand-off layout had passed 23 checks when these notes were written,
setup, hold, static drop, DRC and LVS among them, and none had failed. Its
four timing audits (sdc, constrained, exceptions and clocks) were still
running, and its verdict waits on them. The worst setup in its timing is
+5.0 ps in mode ``func`` at SS, and the worst hold +5.9 ps at FF. The README
keeps the current state.

Every figure below names the run that made it:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it is
   * - run19
     - The flow at commit 87d847b from a clean build, with the fill unit's
       L2 port register. Its last ECO round is the hand-off layout, at
       +5.31 ps of setup and +5.80 ps of hold in the flow's own timing with
       no slew or capacitance miss. ``make check-clock`` on that database
       gives the clock tree figures named after it.
   * - views_run22
     - The LEF abstract, Liberty, SPEF and SDC that ``make views`` wrote
       from run19's hand-off database at commit 87d847b, and
       ``make view-timing`` and ``make view-timing-cases`` on them at the
       same commit.
   * - signoff_run22
     - The whole sign-off run on run19's layout at commit 87d847b, with the
       derived technology's extraction rules at every corner.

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

In views_run22 the LEF abstract, Liberty, SPEF and SDC were written from
run19's hand-off database, and the GDS, DEF and netlist are that database's
own. ``make view-timing`` compares the Liberty views with the block, and
``make view-timing-cases`` shows that comparison failing on a view that lacks
a port or a file, or strays from the block. Both of its bad inputs failed as
expected in views_run22.

Outline and pins
================

The block is a rectangle of 339.228 by 226.260 um (76,754 um2), with the core
2.16 um inside the outline on every side. It has 3,416 signal pins, all on
the west, east and south edges, and none on the north edge. Along the west
and east edges the bits of a bus alternate between M4 and M6. Each pin is a
shape on the die edge and on a track of its layer, 84 by 24 nm on M4, 70 by
32 nm on M6 and 24 by 84 nm on M5. The table gives the groups in order along
each edge, with the span of their pin centres from the block's south-west
corner, as read from the LEF of views_run22.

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
     - y 2.3 to 103.0
   * -
     -
     -
     - Dispatch (``dsp_*``)
     - y 103.2 to 107.7
   * -
     -
     -
     - Hit and replay (``rsp_hit``, ``rsp_valid``)
     - y 107.9 to 108.0
   * -
     -
     -
     - Request (``req_w``, ``req_c``, ``req_b``, ``req_a``, ``req_ready``,
       ``req_valid``)
     - y 108.3 to 122.9
   * -
     -
     -
     - L2 fill data and handshake (``l2_fill_*``)
     - y 123.1 to 216.1
   * -
     -
     -
     - L2 fill request (``l2_req_*``)
     - y 216.2 to 224.0
   * - East
     - M4 1,035, M6 1,034
     - 2,069
     - Engine C rows (``eng_c_*``)
     - y 2.2 to 57.7
   * -
     -
     -
     - Engine result (``eng_res_*``)
     - y 57.8 to 112.9
   * -
     -
     -
     - Engine B rows (``eng_b_*``)
     - y 113.0 to 168.5
   * -
     -
     -
     - Engine A rows (``eng_a_*``)
     - y 168.6 to 224.0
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
0.576 um wide and running from y 2.151 to 224.109 um. The obstructions cover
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
time that the data leave the pin less the same mean. The arrival is taken
midway between early and late. ``rsp_hit`` is the one output that is not
straight from a register. It leaves the block with the 315 ps budget in the
cycle after the request registers.

The written SDC of each mode sets every port delay against
``-reference_pin`` of one register for each clock, chosen with both corners
loaded as the register nearest the mean at SS and at FF. In views_run22 both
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
     - ``u_fill.hold_data_q[112]``
     - 326.9 (326.8)
     - 197.6 (197.7)
   * - ``pclk``
     - ``u_apb.apb_req_wdata[15]``
     - 109.1 (109.5)
     - 64.8 (65.0)

Sign-off chooses its own reference register in each corner's session. In
signoff_run22 it took ``u_port_chain.g_port[0].data_e5[283]`` (326.8 ps) at
SS and ``g_bank[0].u_bank.raw_data[460]`` (199.2 ps) at FF for ``clk``, and
``u_apb.apb_prdata[9]`` (107.7 ps) at SS and ``u_apb.apb_req_wdata[15]``
(63.9 ps) at FF for ``pclk``. The budgets of the written SDC therefore lie
within 1.6 ps of sign-off's.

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

In views_run22 the session of each view read only its own corner's
libraries, and the constraints that it read had no ``set_driving_cell``. The
fast view's clock-to-output is the fast corner's. At ``eng_a_data[0]``, for
20 ps of clock slew at the pin and 5.76 fF of load, the latest rising output
comes 477.1 ps after the clock edge in ``trc_ss.lib`` and 276.1 ps after it
in ``trc_ff.lib``.

The views hold the block's setup and hold at its inputs with the block's
derates (5% OCV, 10% on the typical-only SRAM views) already in them, but
its clock-to-output arcs without derate. The top must therefore derate the
block's cell delays by 5% early and late as it does every other cell, and
must not derate its checks (``-cell_check``). A top that left the block out
of its cell derate would see every output about 5% too early for setup and
too late for hold, by 12 to 37 ps at SS.

``make view-timing`` times every port of the block both ways at SS and FF in
openroad: the block from its own netlist, SPEF and committed functional
constraints, and the view in a wrapper with the same clock, driver
(``BUFx4_ASAP7_75t_L``) and 5 fF load and the top's 5% cell derate. Each
port is timed against its clock's edge at the clock pin, with no
uncertainty, and the reset inputs are left out because no clock reaches
them. It fails where the view is kinder to the top than the block by more
than 5 ps, or lacks a port or a file, and notes where the view is harsher.

In views_run22 it compared 3,412 ports (1,194 inputs and 2,218 outputs) and
failed at both corners. At 41 inputs the view asks 5.0 to 12.2 ps less hold
than the block at SS, and at 19 of them up to 7.0 ps less at FF. Of the
other ports, 3,215 agree within 1 ps at both corners. The table gives one or
two ports of each interface (ps, block against view). A negative setup, as
at ``req_a_name[0]``, means that the data may reach the pin after the edge
reaches the ``clk`` pin, since the registers see that edge about 327 ps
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
     - 56.5
     - 57.0
     - 14.7
     - 14.8
   * -
     - hold
     - 190.9
     - 191.0
     - 135.6
     - 135.7
   * - ``req_a_name[0]``
     - setup
     - -105.4
     - -105.4
     - -84.9
     - -85.0
   * -
     - hold
     - 202.7
     - 202.8
     - 138.0
     - 138.1
   * - ``rsp_hit``
     - latest out
     - 751.2
     - 751.7
     - 423.9
     - 424.1
   * -
     - earliest out
     - 534.0
     - 534.1
     - 313.5
     - 308.8
   * - ``dsp_ready``
     - latest out
     - 751.3
     - 751.7
     - 441.9
     - 442.3
   * -
     - earliest out
     - 494.2
     - 494.2
     - 284.0
     - 284.1
   * - ``l2_fill_valid``
     - setup
     - 0.0
     - 6.7
     - 3.4
     - 8.4
   * -
     - hold
     - 209.4
     - 203.5
     - 116.2
     - 111.7
   * - ``l2_fill_data[0]``
     - setup
     - -107.8
     - -101.3
     - -82.6
     - -77.2
   * -
     - hold
     - 212.4
     - 206.0
     - 136.3
     - 131.6
   * - ``l2_fill_data[460]``
     - setup
     - -82.7
     - -70.1
     - -52.3
     - -44.1
   * -
     - hold
     - 179.8
     - 167.6
     - 109.5
     - 103.3
   * - ``l2_spill_data[511]``
     - latest out
     - 606.9
     - 607.7
     - 340.2
     - 340.4
   * -
     - earliest out
     - 527.6
     - 527.4
     - 297.8
     - 297.7
   * - ``eng_a_data[0]``
     - latest out
     - 502.4
     - 503.1
     - 289.9
     - 290.4
   * -
     - earliest out
     - 425.0
     - 424.7
     - 249.6
     - 249.8
   * - ``eng_res_data[511]``
     - setup
     - -65.8
     - -65.1
     - -63.7
     - -63.1
   * -
     - hold
     - 192.4
     - 191.9
     - 132.8
     - 132.4
   * - ``apb_psel``
     - setup
     - 316.2
     - 316.2
     - 174.4
     - 174.3
   * -
     - hold
     - -24.8
     - -18.9
     - -8.3
     - -5.2
   * - ``apb_prdata[31]``
     - latest out
     - 286.9
     - 291.7
     - 157.5
     - 161.4
   * -
     - earliest out
     - 240.8
     - 244.4
     - 136.3
     - 139.6

Each of the 41 failing inputs has a long wire between the pin and its first
cell, which the view gives as 13.0 to 29.2 fF of pin capacitance. Every input
with less than 13 fF asks at most 3.3 ps less hold in the view. At these
ports the view puts the data later at the register than the block does, by
about the same amount for setup and for hold, so it asks more setup and less
hold. We traced ``l2_fill_data[460]`` (24.1 fF) at SS. In the block the
outside driver reaches the pin at 53.1 ps on the hold path and the first
buffer's input with a slew of 144 ps, because it drives the wire's
resistance, and the data then take 136.8 ps to the port register
``u_fill.l2_data_q[460]``. The view lumps the wire into the pin, so the same
driver reaches the pin at 27.9 ps, and the view's hold arc, characterized
from a ramp at the pin, is 191.0 ps. The block thus asks 179.8 ps of hold and
the view 167.6 ps. The two split the wire's delay between the driver and the
block differently, and for these wires the view's split is the kinder one
for hold.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Interface
     - Hold too small in the view at SS and FF
     - At SS only
   * - L2 fill
     - ``l2_fill_err``, ``l2_fill_data`` bits 5, 51, 80, 89, 92, 126, 394
       and 460
     - ``l2_fill_valid``, ``l2_fill_data`` bits 0, 76, 84, 98, 120, 124,
       130, 131, 142, 161, 197, 204, 212 and 384
   * - Request
     - ``req_a_row[3:0]``, ``req_b_row[0]``, ``req_b_row[3]``,
       ``req_c_row[0]``, ``req_c_row[3]``
     - ``req_w_row[1]``
   * - Engine result
     - ``eng_res_data[416]``
     - ``eng_res_data[425]``, ``eng_res_data[476]``
   * - Scan
     - ``scan_in[2]``
     - ``scan_in[1]``, ``scan_in[3]``, ``scan_in[4]``
   * - APB
     -
     - ``apb_pwdata[21]``

Until the views agree with the block at these ports, a top that times hold
with the views must add 13 ps at SS and 8 ps at FF to the hold of these 41
inputs, or time them against the block's netlist and SPEF. In the block
itself hold is far from binding at any input. The largest hold of a ``clk``
input is 253.6 ps at SS and 148.5 ps at FF (``req_b_row[2]``), and a
neighbour that keeps its budget of 0 ps for hold changes its data no earlier
than the registers' mean arrival, 73 ps and 49 ps later.

Apart from ``apb_pwdata[21]``, the APB ports differ by up to 6 ps. Every
``pclk`` output leaves 3.4 to 5.2 ps later in the view at SS (3.2 to 4.2 ps
at FF), which is harsher for the latest output and kinder by up to 4.0 ps
for the earliest. The APB inputs ask up to 3.1 ps less setup and up to
5.8 ps more hold (``apb_psel``) in the view. The ``pclk`` pin has 16.4 fF of
wire to its root buffer, and we take these to be the same effect at the
clock pin, but they were not traced. ``apb_pwdata[21]`` fails on its own pin
wire of 28.1 fF, like the inputs above.

Two more differences are harsher in the view. ``l2_req_ready`` asks 10.5 ps
more setup in the view at SS (6.0 ps at FF) with its hold within 0.6 ps, and
the earliest ``rsp_hit`` leaves 4.7 ps earlier in the view at FF. Neither was
traced to the arc that makes the difference.

Clocks
======

``clk`` is the core clock at 900 ps and ``pclk`` the APB clock at 10 ns. They
are asynchronous to each other, and the block crosses between them itself.
Both pins are at mid-south. Each clock has a tree of its own, and the SRAM
clock pins hang on the leaves of the register tree. The table gives the
clock arrival from the clock pin, midway between early and late as the port
budgets take it, in views_run22, read in the session that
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
     - 308.8, 326.8, 365.9
     - 181.8, 197.7, 227.8
   * - ``clk``
     - SRAM clock pins
     - 25
     - 329.2, 362.6, 398.6
     - 199.8, 220.5, 248.5
   * - ``pclk``
     - Registers
     - 124
     - 106.7, 109.5, 113.0
     - 61.2, 65.0, 69.3

The ``latency`` rows that ``make view-timing`` writes count the SRAM clock
pins among the registers as well (24,216 sinks of ``clk``), so their most is
an SRAM's. The registers alone, as in the table, were read in a session set
up the same way.

The skew at the ``clk`` registers is 57.1 ps at SS and 46.0 ps at FF.
``make check-clock`` on run19 takes the late arrival at SS and gives 332.2 to
390.6 ps at the ``clk`` registers, a mean of 351.2 ps and a skew of 58.5 ps,
and 112.8 to 119.7 ps (mean 116.0 ps) at the ``pclk`` registers. Only the
registers on port paths are held to the mean, within the specification's
30 ps. The 5,777 of them on ``clk`` lie within 26.8 ps of it and the 87 on
``pclk`` within 3.8 ps. The SRAM clock pins arrive 2.7 to 74.4 ps after the
registers' mean at SS.

The top must balance its tree to the mean at the registers: the neighbours'
registers must see the edge when the block's registers do on average, which
is 327 ps after the edge at the block's ``clk`` pin at SS and 198 ps at FF.
The Liberty views carry the earliest and latest insertion delay as
clock-tree arcs (299 and 400 ps at SS, 177 and 250 ps at FF, for 15 ps of
clock slew at the pin). A top whose edge at the block's pin is early or late
by some amount shifts every budget above by that amount. The ``clk`` pin
loads 2.6 fF at SS and the ``pclk`` pin 16.4 fF.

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
     - Chains 0 to 15 on ``clk``, 1,511 or 1,512 flops each in run19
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
land on these points or be at least as dense. Every point lies on a strap of
its own rail in the LEF of views_run22.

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

The static drop of signoff_run22, measured from those feed points to the
cells and macros, is 2.38% on ``VDD`` (16.7 mV of 0.7 V) and 2.21% on
``VSS`` (15.5 mV), against the specification's 3% per rail, with 252 mW in
all. It is an estimate, because the macros' power rests on their abstract
views. The worst points of both rails lie at the writeback buffer's three
stacked check macros. The block spends its drop from the feed points down,
and the drop of the package and anything above the feed points adds to it.
If the chip holds 3% from its bumps, the block leaves it 0.62% on ``VDD`` and
0.79% on ``VSS``.

Sign-off's analysis took each SRAM's Liberty power at the sustained workload
(TT, 0.7 V) and added the estimate that the limits give for it with every
macro active. The macros' Liberty is typical-only and abstract, so every
figure in the table is an estimate. The figures are those of signoff_run22.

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
     - 3.31 (3.15 to 3.52)
     - 6
     - 9.31
   * - ``fakeram_256x64``
     - 4
     - 3.22 (3.17 to 3.30)
     - 3
     - 6.22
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
     - 81.4 in all
     - 119 in all
     - 200.4 in all

Most of each macro's Liberty power is about 3.0 mW of internal power at its
clock pin, the same for every size, and 0.13 mW of leakage. The cells and
wires add 52.1 mW at the workload.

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
* ``make view-timing`` fails on views_run22 at the hold of the 41 inputs
  listed under `Timing models`_. The views were not written again, so the
  failure stands, and the hold margin given there is the top's workaround.
* The differences at the APB ports, at ``l2_req_ready`` and at ``rsp_hit``
  were not traced to the arcs that make them.
* The figures of the views were not compared with sign-off's own timing,
  which extracts and reads the constraints in its own sessions. Only the
  reference registers were compared, at SS and FF.
* No Liberty view was written at TT, and none for ``shift``. The TT SPEF is
  for sign-off's typical corner.
* signoff_run22's four timing audits had not ended when these notes were
  written, so whether the constraints pass them on this layout is open. Its
  figures here come from its slack, power and ir checks, which had ended.
* Power and drop are static, at TT with the workload's activity. Dynamic drop
  and electromigration were not analysed, and the kit gives no current
  limits.
* All SRAM timing and power rests on typical-only abstract views, and the
  timing figures that involve a macro are estimates.
