===============================
Alphecca-TRC integration notes
===============================

The tile register cache is one hard block per core, 64 on the chip, placed
between the core's issue queue and L2 interface on its west side and the
matrix engine on its east side. It is built on ASAP7 with M8 and M9 removed,
so the block and the core tile around it have M1 to M7 only. The ports are
specified in *Alphecca-TRC ports and registers*, and the design in
*Alphecca-TRC specification*.

Release 1.1 keeps the RTL, outline, pins and power grid of release 1.0 and
changes the layout. The SRAM clock pins are now fed from the register tree
ahead of the registers, hold repair keeps 6 ps, and the SLVT cells that
setup does not need go back to LVT after routing, as *Alphecca-TRC
specification* describes under "Hold into the SRAMs", "Hold margin", "Clock
tree" and "Threshold voltage after routing". The layout of release 1.1 is
run24. Its release run, signoff_run32, in a clean checkout of commit
d2b9cd4 beside the locked files, gave SIGNOFF PASS, 29 checks passed. The
worst setup in its timing is +4.1 ps in mode ``func`` at SS, the worst hold
+10.5 ps at FF, and the static drop at SS 2.94% of 0.63 V on ``VDD``. The
views of that checkout are byte for byte those of views_run29 (the GDS
but for its header dates).

Release 1.0 is commit a5a1333, on run21's layout, and its release run
signoff_run27 gave SIGNOFF PASS. *Alphecca-TRC releases* lists what each
release delivers and the views' known limitations, and the README keeps the
current state.

Every figure below names the run that made it:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it is
   * - run24
     - The layout of release 1.1. It is release 1.0's flow with each SRAM
       clock pin fed from the register tree through its own buffer chain,
       chosen on the placement at both corners, clock wires estimated with
       M5's resistance before routing, a hold margin of 6 ps, and the
       threshold voltage step after the ECO, whose database is handed off.
       The ECO puts a buffer back at the pin of 440 inputs, and the hand-off
       database has +5.00 ps of setup and +10.45 ps of hold in the flow's own
       timing with no slew or capacitance miss. ``make check-clock`` on it
       gives the clock tree figures named after it.
   * - views_run29
     - The LEF abstract, Liberty, SPEF and SDC that ``make views`` wrote from
       run24's hand-off database in the rebuild at commit 1b8cb84, and
       ``make view-timing`` on them. run25_cut_resistance rebuilt every one
       of them, and the view-timing tables, byte for byte with each
       extraction setting the cut resistances itself.
   * - signoff_run29
     - The whole sign-off run on run24's layout from the same checkout, with
       the derived technology's extraction rules at every corner.
   * - signoff_run30
     - Power and static drop of run24's layout at SS, judged against the
       0.63 V supply.
   * - signoff_run32
     - The release run of release 1.1 on run24's layout, in a clean checkout
       of commit d2b9cd4; its timing figures equal signoff_run29's and its
       power and drop signoff_run30's.
   * - run21
     - The layout of release 1.0. Release 1.1 keeps its grid, so the strap
       figures that ``make checks`` gives on it still hold, and its clock
       arrivals are those that release 1.1 is compared with.
   * - views_run24
     - Release 1.0's views from run21's hand-off database. Release 1.1's
       Liberty figures are compared with them.
   * - views_run22
     - The views of run19's layout at commit 87d847b, before the ECO put the
       port buffers back.

For a new layout the figures are read again from the same places: pins and
outline from ``build/flow/trc.lef``, reference registers from the written
SDC, port timing and clock arrival from the tables that ``make view-timing``
leaves in ``build/flow/view_timing``, the arrival at every register and SRAM
clock pin from ``make check-clock``, and drop and power from the ``ir`` and
``power`` reports of a whole sign-off run.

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
       technology's rules, which sign-off takes at every corner, and the
       platform's cut resistances, which sign-off sets too (V1 to V3 17.2
       ohm, V4 and V5 11.8 ohm, V6 8.2 ohm for one cut). ASAP7 has one set
       of rules, so the three files hold the same extraction.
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

In views_run29 the LEF abstract, Liberty, SPEF and SDC were written from
run24's hand-off database, and the GDS, DEF and netlist are that database's
own. The LEF abstract is the same file, byte for byte, as release 1.0's.
``make view-timing`` compares the Liberty views with the block, and
``make view-timing-cases`` shows that comparison failing on a view that lacks
a port or a file, or strays from the block. Both of its bad inputs, which
are committed files and need no build, failed as expected at commit
ad4eae3.

Outline and pins
================

The block is a rectangle of 338.256 by 225.450 um (76,260 um2) in run24, as
in release 1.0, with the core (333.936 by 221.130 um) 2.16 um inside the
outline on every side. The outline is held at the die-area goal of the RTL
freeze (76,300 um2), and since the netlist has grown after the freeze, the
starting utilization is 60.4%. The block has 3,416 signal pins, all on the
west, east and south edges, and none on the north edge. Along the west and
east edges the bits of a bus alternate between M4 and M6. Each pin is a
shape on the die edge and on a track of its layer, 84 by 24 nm on M4, 70 by
32 nm on M6 and 24 by 84 nm on M5. The table gives the groups in order along
each edge, with the span of their pin centres from the block's south-west
corner, as read from the LEF of views_run29. Release 1.1 has not moved any
pin.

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
0.576 um wide and running from y 2.151 to 223.299 um in views_run29. The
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
loaded as the register nearest the mean at SS and at FF. In views_run29 both
modes name the same two. Their clock pins arrive as follows in the table of
``make check-clock`` on run24, which takes the late arrival at SS and the
early arrival at FF (ps from the clock pin, the registers' mean in
parentheses):

.. list-table::
   :header-rows: 1
   :widths: 12 40 24 24

   * - Clock
     - Reference register
     - SS
     - FF
   * - ``clk``
     - ``u_engine_port.g_entry[2].data_q[23]``
     - 342.8 (343.6)
     - 178.8 (179.4)
   * - ``pclk``
     - ``u_apb.apb_prdata[22]``
     - 104.4 (104.4)
     - 52.8 (52.9)

Sign-off chooses its own reference register in each corner's session. The
registers that signoff_run29 took in each mode and corner, their arrivals,
and how far the budgets of the written SDC lie from sign-off's are:

In both modes it took ``u_writeback.out_data[186]`` at SS and
``g_bank[3].u_bank.row_data[426]`` at FF for ``clk``, and
``u_apb.apb_prdata[22]`` at both corners for ``pclk``. On the clock check's
arrivals these lie 1.3 ps (344.1 ps at SS) and 0.5 ps (179.3 ps at FF) from
the written SDC's ``clk`` register, and the ``pclk`` register is the same, so
the budgets of the written SDC lie within 1.3 ps of sign-off's.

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

In views_run29 the session of each view read only its own corner's
libraries, and the constraints that it read had no ``set_driving_cell``. The
fast view's clock-to-output is the fast corner's. At ``eng_a_data[0]``, for
20 ps of clock slew at the pin and 5.76 fF of load, the latest rising output
comes 458.1 ps after the clock edge in ``trc_ss.lib`` and 264.1 ps after it
in ``trc_ff.lib``.

The views hold the block's setup and hold at its inputs with the block's
derates (5% OCV, 10% on the typical-only SRAM views) already in them, but
its clock-to-output arcs without derate. The top must therefore derate the
block's cell delays by 5% early and late as it does every other cell, and
must not derate its checks (``-cell_check``). A top that left the block out
of its cell derate would see every output about 5% too early for setup and
too late for hold, by 10 to 39 ps at SS in views_run29.

``make view-timing`` times every port of the block both ways at SS and FF in
openroad: the block from its own netlist, SPEF and committed functional
constraints, and the view in a wrapper with the same clock, driver
(``BUFx4_ASAP7_75t_L``) and 5 fF load and the top's 5% cell derate. Each
port is timed against its clock's edge at the clock pin, with no
uncertainty, and the reset inputs are left out because no clock reaches
them. It fails where the view is kinder to the top than the block by more
than 5 ps, or lacks a port or a file, and notes where the view is harsher.
Both sides read the same SPEF, so the comparison cannot see a fault of the
extraction itself. The vias' resistance, which the SPEF carries, moves an
output's arrival in the views by 4 to 74 ps and an input's setup or hold by
up to 20 ps (``runs/run25_cut_resistance.rst``).

In views_run29 it compared 3,412 ports (1,194 inputs and 2,218 outputs) and
passed at both corners. Of these ports, 3,321 agree within 1 ps at both
corners, and no input asks more than 0.21 ps less hold in the view than in
the block at SS, or 0.14 ps at FF. The setup that the view asks at an input
lies between 1.67 ps less and 12.23 ps more than the block's at SS, and
between 1.82 ps less and 5.04 ps more at FF. The table gives one or two
ports of each interface (ps, block against view). A negative setup, as at
``req_a_name[0]``, means that the data may reach the pin after the edge
reaches the ``clk`` pin, since the registers see that edge about 318 ps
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
     - 74.5
     - 74.6
     - 17.2
     - 17.2
   * -
     - hold
     - 208.7
     - 208.8
     - 138.5
     - 138.7
   * - ``req_a_name[0]``
     - setup
     - -113.2
     - -113.3
     - -86.5
     - -86.6
   * -
     - hold
     - 213.1
     - 213.2
     - 139.6
     - 139.7
   * - ``rsp_hit``
     - latest out
     - 784.7
     - 784.9
     - 443.3
     - 443.6
   * -
     - earliest out
     - 585.2
     - 577.4
     - 331.0
     - 325.7
   * - ``dsp_ready``
     - latest out
     - 742.7
     - 742.7
     - 413.8
     - 413.9
   * -
     - earliest out
     - 475.7
     - 475.6
     - 276.9
     - 276.9
   * - ``l2_fill_valid``
     - setup
     - 58.8
     - 58.6
     - 11.9
     - 11.8
   * -
     - hold
     - 171.3
     - 171.7
     - 113.5
     - 113.7
   * - ``l2_fill_data[0]``
     - setup
     - -107.0
     - -107.0
     - -85.0
     - -85.2
   * -
     - hold
     - 205.7
     - 205.8
     - 138.2
     - 138.4
   * - ``l2_fill_data[460]``
     - setup
     - -91.8
     - -91.6
     - -65.0
     - -65.0
   * -
     - hold
     - 187.7
     - 187.6
     - 118.1
     - 118.2
   * - ``l2_spill_data[511]``
     - latest out
     - 488.7
     - 489.3
     - 282.9
     - 283.3
   * -
     - earliest out
     - 417.2
     - 417.0
     - 244.8
     - 244.8
   * - ``eng_a_data[0]``
     - latest out
     - 483.1
     - 483.9
     - 277.5
     - 277.8
   * -
     - earliest out
     - 409.1
     - 408.9
     - 239.3
     - 239.4
   * - ``eng_res_data[511]``
     - setup
     - -97.9
     - -98.0
     - -73.5
     - -73.5
   * -
     - hold
     - 223.8
     - 224.0
     - 142.3
     - 142.4
   * - ``apb_psel``
     - setup
     - 339.7
     - 338.7
     - 180.2
     - 178.6
   * -
     - hold
     - -55.1
     - -48.6
     - -24.6
     - -20.2
   * - ``apb_prdata[31]``
     - latest out
     - 333.7
     - 335.9
     - 176.7
     - 179.1
   * -
     - earliest out
     - 289.4
     - 291.1
     - 154.6
     - 156.4

On run19's layout the same comparison (views_run22) failed at 41 inputs, where
the view asked 5.0 to 12.2 ps less hold than the block at SS and up to 7.0 ps
less at FF. Hold repair had turned their port buffers into delay cells, which
legalization then moved up to 100 um inside the crowded edges, so each of
these pins carried a long wire to its first cell. The view lumps such a wire
into the pin's capacitance (13.0 to 29.2 fF there), and that split of the
wire's delay between the outside driver and the block is the kinder one for
hold. The ECO has since removed the cause in the layout. Every input whose
loads are not one buffer within 10 um of its pin gets a buffer at the pin
again, and the later repairs leave it in place (440 inputs in run24). In
run24 the loads of every input lie within 16.2 um of its pin (the x and y
distances added), apart from ``pclk``'s clock tree root, and no data input
of ``trc_ss.lib`` has more than 4.8 fF of pin capacitance
(``apb_pwdata[13]``). The top can therefore time hold at every input with
the views as they are.

In the block itself hold is far from binding at any input. In views_run29
the largest hold of a ``clk`` input is 249.9 ps at SS and 143.3 ps at FF,
both at ``eng_res_data[139]``, and a neighbour that keeps its budget of 0 ps
for hold changes its data no earlier than the registers' mean arrival, 68 ps
and 47 ps later.

The ``pclk`` ports (APB and scan chain 16) differ by up to 6.6 ps in
views_run29. Every ``pclk`` output leaves 1.4 to 2.6 ps later in the view at
SS (1.8 to 2.5 ps at FF), which is harsher for the latest output and kinder
by up to 2.0 ps for the earliest (also 2.0 ps at FF). The ``pclk`` inputs
ask 1.0 to 1.7 ps less setup (1.5 to 1.8 ps at FF) and 1.7 to 6.6 ps more
hold (``apb_psel``) in the view at SS (1.9 to 4.4 ps at FF). The ``pclk`` pin
loads 14.3 fF at SS, mostly the wire to its root buffer 67.3 um from the pin,
and we take these to be the same effect at the clock pin, but they were not
traced.

Two more differences are harsher in the view. ``l2_req_ready`` asks 12.2 ps
more setup in the view at SS (5.0 ps at FF) with its hold within 0.3 ps, and
the earliest ``rsp_hit`` leaves 7.8 ps earlier in the view at SS (5.4 ps at
FF). Neither was traced to the arc that makes the difference. Six more
``clk`` outputs (``scan_out[11]``, ``scan_out[13]``, three bits of
``eng_a_data`` and one of ``eng_c_data``) leave up to 1.2 ps later in the
view at SS.

Clocks
======

``clk`` is the core clock at 900 ps and ``pclk`` the APB clock at 10 ns. They
are asynchronous to each other, and the block crosses between them itself.
Both pins are at mid-south. Each clock has a tree of its own, and the SRAM
clock pins are fed from the register tree of ``clk``, each through a short
buffer chain that makes it lead the registers. The table gives the clock
arrival from the clock pin, midway between early and late as the port
budgets take it, in views_run29, from the ``latency`` rows that
``make view-timing`` writes for the block.

.. list-table::
   :header-rows: 1
   :widths: 16 22 8 27 27

   * - Clock
     - Sinks
     - Count
     - SS least, mean, most (ps)
     - FF least, mean, most (ps)
   * - ``clk``
     - Registers and SRAM clock pins
     - 24,216
     - 266.2, 317.7, 356.6
     - 165.2, 189.8, 208.4
   * - ``clk``
     - SRAM clock pins
     - 25
     - 266.2, 280.5, 294.9
     - 165.2, 172.6, 181.1
   * - ``pclk``
     - Registers
     - 124
     - 96.8, 97.7, 99.8
     - 55.9, 57.2, 59.7

The first row counts the SRAM clock pins among the registers, so its least
is an SRAM's. Without them the mean moves by less than 0.1 ps. The registers
alone were not read in this session for views_run29, and ``make check-clock``
gives them below.

``make check-clock`` on run24 takes the late arrival at SS and the early
arrival at FF. It gives 322.3 to 381.4 ps at the ``clk`` registers at SS, a
mean of 343.6 ps and a skew of 59.1 ps, and 163.7 to 199.6 ps at FF (mean
179.4 ps, skew 35.9 ps). At the ``pclk`` registers it gives 103.3 to
106.7 ps at SS (mean 104.4 ps, skew 3.4 ps) and 51.7 to 55.6 ps at FF. Only
the registers on port paths are held to the mean, within the specification's
30 ps. The 5,776 of them on ``clk`` lie within 24.5 ps of it and the 87 on
``pclk`` within 2.3 ps.

For the top, release 1.1 changes the SRAM clocks. They now lead the
registers' mean by 26.1 to 55.6 ps at SS (288.1 to 317.6 ps from the clock
pin) and by 7.2 to 20.8 ps at FF in ``make check-clock`` on run24, where in
release 1.0 they came 3.7 to 111.0 ps after it at SS (run21). The block's
clock latency at its registers is much as it was. At SS the ``clk``
insertion at the registers is 322.3 to 381.4 ps with a mean of 343.6 ps in
run24, against 323.0 to 380.3 ps and 343.1 ps in run21. The latest
insertion delay in the Liberty views is now a register's and fell from 426
to 359 ps at SS, and the earliest is now an SRAM's and fell from 287 to
256 ps. On ``pclk`` the registers' mean rose from 99.7 to 104.4 ps at SS and
the pin load from 12.5 to 14.3 fF.

The top must balance its tree to the mean at the registers: the neighbours'
registers must see the edge when the block's registers do on average, which
is about 318 ps after the edge at the block's ``clk`` pin at SS and 190 ps
at FF in views_run29. The Liberty views carry the earliest and latest
insertion delay as clock-tree arcs (256 and 359 ps at SS, 161 and 210 ps at
FF, for 15 ps of clock slew at the pin). A top whose edge at the block's pin
is early or late by some amount shifts every budget above by that amount.
The ``clk`` pin loads 2.9 fF at SS and the ``pclk`` pin 14.3 fF.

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
     - Chains 0 to 15 on ``clk``, 1,511 or 1,512 flops each in run24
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
       working and answers with ``apb_pslverr`` every access whose setup phase
       it samples while the core is in reset, before ``rst_n`` rises. One
       whose setup phase is sampled up to four ``pclk`` cycles after
       ``rst_n`` rises may complete either way, and if it completes
       normally it takes effect after the reset. An access that the reset
       meets shortly before it completes can still complete without error,
       but its write does not survive the reset.
   * - ``presetn``
     - Resets only the APB slave. ``apb_pready`` and ``apb_pslverr`` are
       held low, and the core keeps running with its registers.

Power
=====

The product has no M8 or M9, so the chip's supply reaches the block only
through the package redistribution layer, landing on the block's M7 straps.
The block's analysis assumes feed points on those straps in a 30 um array
for each rail, as ``signoff/trc.feeds.toml`` lists them. The chip's feed must
land on these points or be at least as dense. Release 1.1 keeps the grid
(the supply nets in run24's DEF are the same as in run21's), so the points
are those that ``make feed-points`` gave on run21, and every point lies on a
strap of its own rail in the LEF of views_run29.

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

The straps take 27.6% of the M7 tracks over the core and 18.1% of the M6
tracks in run21, whose grid run24 keeps, against the specification's 30% and
20%.

The static drop of signoff_run30, measured from those feed points to the
cells and macros with the power at SS, is 18.5 mV on ``VDD``, 2.94% of the
0.63 V supply, and 17.2 mV on ``VSS``, 2.73%, against the specification's 3%
per rail (18.9 mV), with 243 mW in all. It is an estimate, because the
macros' power rests on their abstract views. The worst points of both rails
lie at the writeback buffer's stacked check macros
(``u_writeback.g_check_ram[1]``). The block spends its drop from the feed
points down, and the drop of the package and anything above the feed points
adds to it. If the chip holds 3% of 0.63 V from its bumps, the block leaves
it 0.06% (0.4 mV) on ``VDD`` and 0.27% (1.7 mV) on ``VSS``.

Sign-off's analysis took each SRAM's Liberty power at the sustained workload
at SS and added the estimate that the limits give for it with every macro
active. The macros' Liberty is typical-only and abstract, so it gives the
same power at every corner, and every figure in the table is an estimate.
The figures are those of signoff_run30.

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
     - 3.32 (3.15 to 3.53)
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
wires add 42.9 mW at the workload at SS (50.4 mW with TT power, 51.9 mW in
release 1.0 with TT power).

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
operation in row order from the operation's result start row, no earlier
than *Alphecca-TRC ports and registers*, section "Result input", allows. A
bad result row is sent with ``eng_res_err`` and never withheld, or the
operation's write stays open and a flush never finishes.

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
* The differences at the ``pclk`` ports, at ``l2_req_ready`` and at
  ``rsp_hit`` were not traced to the arcs that make them.
* The figures of the views were not compared with sign-off's own timing,
  which extracts and reads the constraints in its own sessions. Only the
  reference registers are compared, at SS and FF, with signoff_run29's.
* No Liberty view was written at TT, and none for ``shift``. The TT SPEF is
  for sign-off's typical corner.
* signoff_run32 gives the frozen, rebuilt, antenna, levels and faults
  checks as not applicable.
* Power and drop are static, at SS with the workload's activity. Dynamic drop
  and electromigration were not analysed, and the kit gives no current
  limits.
* All SRAM timing and power rests on typical-only abstract views, and the
  timing figures that involve a macro are estimates.
