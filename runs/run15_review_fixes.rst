run15_review_fixes: the netlist with the flush and reset fixes
===============================================================

The RTL of commit dc15bae: lookups counted in groups of four so that a flush
always ends (case R3 of the second review), and ``l2_req_valid`` gated with
the core reset. Synthesis gave 88,352 cells (89,497 before), so the flow sized
a slightly smaller die, 338.4 x 225.5 um. The flow is that of run14 with the
ECO of commit ebec1df.

=======================  ==========================================
figure                   run15
=======================  ==========================================
die / core               338.4 x 225.5 um / 334.0 x 221.1 um
global route overflow    7 at the end (5 in run14)
router violations        0 (detailed route and ECO)
6_final setup / hold     -33.74 ps / +0.44 ps
7_eco setup / hold       +8.43 ps / +10.40 ps (flow's timing)
cells (no fill or taps)  148,856
SLVT share               15.0%
static drop VDD / VSS    3.48% / 2.88% (6_final, our estimate)
floorplan check          135 of 135 items passed
=======================  ==========================================

The gated netlist routed: the east region widened in run13 has room for it,
where run12 had failed global routing with the same gate.

The ECO decided three things. The first ECO of this run, the flow of run14's
ECO with port buffers put back, buffer removal left out and an electrical
repair after hold, ended at -3.01 ps setup. Its worst paths ran from the bank
command register through the check-bit encoder to the check macro's write
data, with hold buffers on the shared stretches that both the short and the
long branches pass. A last setup pass timed on estimates found nothing to
repair, and the routed nets came out 3 ps slower. With 10 ps in hand, the last
pass sized 45 endpoints and the routed result was +8.43 ps. The port buffer of
``l2_spill_ready`` is back.

Hold repair pads about 8,000 endpoints that meet hold only narrowly, which
brings some 9,700 hold buffers in the ECO and 6,000 more cells than run14.

Sign-off on run14's layout then showed that the M7 straps, 0.768 um wide,
break the kit's maximum M7 width of 0.64 um (104 markers of M7.W.2 in the
windows drawn). Run16 rebuilds the grid with narrower straps, so this layout
was not signed off.
