run8b_routed: detailed route, final extraction, ECO and static drop
====================================================================

Run8b's global route went through detailed routing, filling and the final
report, then through the ECO stage (flow/scripts/eco.tcl) on the routed
database.

Detailed routing took about a minute on 8 threads and ended clean::

  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0198] Complete detail routing.

Timing
------

Timing on the flow's extracted parasitics, both corners loaded (``make
pnr-report STAGE=6_final``), missed by one endpoint on each side::

  g_bank[1].u_bank.g_deep[0].u_check_sram.u_ram/wd_in[23]   setup  -1.21 ps
  u_fill.hold_data_q[202]$_DFF_P_/SI                          hold   -0.45 ps

The ECO stage read that extraction, repaired setup (1 endpoint) and hold (168
endpoints under the 10 ps margin), routed the touched nets again and extracted
afresh: setup +0.63 ps, hold +11.27 ps, no violation left by the router. It
routed 20,934 nets again, because detailed placement moved the neighbours of
the new buffers; the ECO script now locks the cells that the repair left
alone while the new ones are legalized.

=====================  ==========  ==========
figure                 6_final     7_eco
=====================  ==========  ==========
setup WNS (ps)         -1.21       +0.63
hold WNS (ps)          -0.45       +11.27
router violations      0           0
cells                  143,893     148,833
SLVT share             14.4%       13.9%
area (um2)             48,920      49,126
=====================  ==========  ==========

Static drop
-----------

On the routed design (``make pnr-ir STAGE=6_final``) the grid of
run3_ir_grid dropped more than it had on run3's placement::

  Percentage drop  : 4.38 %     (VDD)
  Percentage drop  : 3.78 %     (VSS)

The worst places are hold buffers crowded in the pin channels next to the
check macros at the north edge, 27 mV down near (249.8, 207.1) um in bank 1
and 22 mV in bank 0. They hold the write data of the SRAMs, whose clock pins
sit at the leaves of the register tree and so ask about 50 ps of hold at the
fast corner.

Next
----

run9 clocks the SRAMs one buffer level early, as the plan allows, so that
their write data needs fewer hold buffers.
