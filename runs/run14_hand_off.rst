run14_hand_off: the current netlist with the wider grid, handed off
=====================================================================

The netlist of the current RTL (89,497 cells, 23,799 registers, 42,058 um2 with
the macros; the same as run8b to run11's) through every stage with the flow as
committed: the 1.5 to 1 die, 9 um pin channels and the wide east region of
run13, and the grid of run13_ir_grid. Its ECO database is the hand-off layout
in build/flow.

=======================  ==========================================
figure                   run14
=======================  ==========================================
die / core               338.6 x 225.7 um / 334.3 x 221.4 um
grid shares              M6 16.0%, M7 28.9% of their tracks
global route overflow    28 after the first route, 5 at the end
router violations        0 (detailed route and ECO)
6_final setup / hold     -4.61 ps / -15.86 ps
7_eco setup WNS / TNS    +2.11 ps / 0
7_eco hold WNS / TNS     +10.60 ps / 0
cells (no fill or taps)  142,784
SLVT share               15.5%
area                     48,683 um2 (cells 20,027, macros 28,656)
utilization              65.8% of 74,017 um2
static drop VDD / VSS    2.78% / 2.13% (6_final, our estimate)
floorplan check          135 of 135 items passed
=======================  ==========================================

The denser M6 straps did not crowd the buses: global routing ended with 5
tracks of overflow against 102 in run13. The ECO found 937 hold and 3 setup
endpoints under their margins on the final extraction, repaired them and
routed 18,515 nets again.

Timing is the flow's, on its own extraction with the trimmed rules and both
corners in one session. Not run here: sign-off's timing, power, drop, DRC and
LVS.
