run16_m7_width: M7 straps inside the kit's maximum width
=========================================================

Run15's netlist and flow with the M7 straps of commit 0a91e49: 0.576 um wide,
a pair every 4.5 um, in place of 0.768 um every 6 um. Sign-off's DRC on
run14 had found the old straps over the kit's 0.64 um maximum M7 width
(M7.W.2). The metal stays at 25.6% of the M7 tracks by width. Every stage
from the floorplan on was run again. This is the hand-off layout.

=======================  ==========================================
figure                   run16
=======================  ==========================================
die / core               338.4 x 225.5 um / 334.0 x 221.1 um
M7 straps                149, 33.2% of the tracks with spacing
global route overflow    12 after the first route, 4 at the end
router violations        0 (detailed route and ECO)
6_final setup / hold     -2.08 ps / -0.17 ps
7_eco setup / hold       +9.06 ps / +10.22 ps (flow's timing)
cells (no fill or taps)  147,821
SLVT share               15.8%
utilization              67.0% after the ECO
static drop VDD / VSS    3.14% / 2.19% (6_final, our estimate)
floorplan check          135 of 135 items passed
=======================  ==========================================

The narrower straps changed routing little: global routing ended with 4
tracks of overflow, and detailed routing with none. Our drop estimate moved
from 3.48% to 3.14% on VDD against run15, mostly from a different placement
of the cells in the north pin channels. The estimate takes the slow corner
and an activity of 0.1 on every net. Sign-off's analysis decides the rail
drop.
