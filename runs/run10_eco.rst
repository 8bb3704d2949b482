run10_eco: the hand-off layout
===============================

Run10's routed database through the ECO stage (``make eco``), then the hand-off
files (``make def gds lef``) from the ECO's database into build/flow.

The ECO read the final stage's extraction, found 1,104 hold endpoints under
the 10 ps margin and none failing setup, repaired them, routed 19,452 nets
again (the repair resizes cells well beyond the failing paths) and extracted
afresh::

  worst slack max 0.38
  worst slack min 10.69
  [INFO DRT-0199]   Number of violations = 0.

=======================  ===============
figure                   7_eco
=======================  ===============
setup WNS / TNS          +0.38 ps / 0
hold WNS / TNS           +10.69 ps / 0
router violations        0
cells (no fill or taps)  145,032
SLVT share               19.8%
area                     48,773 um2 (cells 20,117, macros 28,656)
core                     333.4 x 222.1 um, 74,048 um2
utilization              65.9%
GDS layers               M1 to M7 and V1 to V6 only
=======================  ===============

Timing is the flow's own, on its extraction with the trimmed rules, both
corners loaded in one session; it is not sign-off's. Not run here: DRC and
LVS by sign-off's decks, sign-off's timing, power and IR checks. The static
drop of this layout, by our own estimate, misses the 3% limit (run10_ir.rst).
