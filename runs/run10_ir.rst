run10_ir: what sets the static drop on the routed design
=========================================================

``make pnr-ir STAGE=6_final`` on run10 (feed points on the M7 straps in a
30 um array, macros at the requirements' power, cells at the slow corner
with the default activity of 0.1) gives 243 mW in all, 122 mW of it in the
cells::

  Percentage drop  : 4.84 %     (VDD)
  Percentage drop  : 3.83 %     (VSS)

The worst places are the cells in the pin channels beside the check macros
at the north edge, 30 mV down near (127.4, 209.3) um in bank 0 and 27 mV in
bank 1; the core at large sits at 7 to 12 mV. These channels hold the raw
row registers and the hold buffers of the SRAMs' write data, whose clock pins
toggle every cycle.

Each variant below rebuilt the grid on run10's placement and was measured the
same way:

=========================================  ======  ======  ======  ======
grid                                       M6      M7      VDD     VSS
=========================================  ======  ======  ======  ======
as built (M5 0.216 at 2.7, M6 6.48, M7      12.1%   25.8%   4.82%   3.81%
0.672)
M5 0.312 at 2.7                            12.1%   25.8%   4.68%   3.67%
M6 at 5.4 and M7 0.768                     14.2%   29.0%   4.28%   3.74%
M5 0.12 at 1.35                            12.1%   25.8%   (grid not connected)
M6 0.576 wide                              21.1%   25.8%   (refused by post_pdn.tcl)
as built, macros drawing nothing           12.1%   25.8%   3.83%   3.03%
=========================================  ======  ======  ======  ======

Even with the M6 and M7 straps near their limits the drop stays above 4%,
and the cells alone, with the macros off, already reach 3.8%. The limit is
the current drawn in the narrow channels, not the grid between the feed
points and the channels. The M6 variant at 21.1% was refused by the grid
check of post_pdn.tcl, as it should be.

Open
----

The block misses the 3% limit by this estimate. What has not been tried:
the drop under the workload's own activity at the typical corner, which is
what sign-off measures; wider pin channels, which the fixed outline pays for
in the west and east regions; and a density cap in the channels like the one
in the middle channel. The estimate rests on the SRAMs' power as given in the
requirements and on typical-only SRAM views.
