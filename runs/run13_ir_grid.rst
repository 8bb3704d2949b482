run13_ir_grid: the grid that holds the drop under 3%
=====================================================

``make pnr-ir STAGE=6_final`` on run13 (the routed layout of run13_east_region)
gave 3.55% on VDD and 2.86% on VSS, with the worst cells again in the pin
channels beside the check macros at the north edge. Each variant below rebuilt
the grid on that placement and was measured with the same feed points and
powers:

=========================================  ======  ======  ======  ======
grid (M5 / M6 pitch / M7 width)            M6      M7      VDD     VSS
=========================================  ======  ======  ======  ======
0.216 at 2.7 / 6.48 / 0.672 (run13)        12.1%   25.8%   3.55%   2.86%
0.216 at 2.7 / 5.4 / 0.768                 14.2%   29.0%   3.12%   2.56%
0.312 at 2.7 / 5.4 / 0.768                 14.2%   29.0%   3.04%   2.21%
0.216 at 2.7 / 4.86 / 0.768 (chosen)       16.0%   29.0%   2.90%   2.34%
run13's grid, macros drawing nothing       12.1%   25.8%   2.63%   2.08%
=========================================  ======  ======  ======  ======

Only the last grid brings VDD under 3%, with 0.1 point to spare. It takes 16%
of the M6 tracks, more than the tenth that the plan aims at and inside the 20%
that the requirements allow, and M7 comes within a point of its 30%. Run14
builds the whole flow with it and shows whether the buses still route.

The margin is thin, and the estimate is ours: slow corner, activity 0.1 on
every net, the macros at the requirements' power. Sign-off takes the typical
corner and the workload's activity.
