run3_ir_grid: static drop of the first grid, and the grid that replaced it
============================================================================

flow/scripts/ir_drop.tcl (``make pnr-ir STAGE=3_place``) feeds each rail at
points on its M7 straps in a 30 um array centred on the core, the VSS array
moved by half a pitch, and gives each macro the requirements' power (6, 3, 4
and 1 mW, all active). The cells draw their power at the slow corner (0.63 V)
with the default activity of 0.1. On run3's placement the first grid dropped
well over the 3% limit::

  Supply voltage   : 6.30e-01 V
  Worstcase IR drop: 3.20e-02 V
  Percentage drop  : 5.08 %          (VDD; VSS 3.62 %)

The worst places were the cells in the pin channels next to the die edges and
the rows of the west region, 20 to 30 mV down, with 10 to 15 mV over most of
the core. Denser M5 straps helped most, since the thin M1 and M2 rails between
them carry the cells' current. M5 straps over the macros alone hardly helped,
so the macros' own feed was not the limit.

Each variant below was built on the same placement, with the grid torn up and
made again, and measured with the same feed points (grid shares as post_pdn.tcl
measures them):

=========================================  ======  ======  ======  ======
grid (M5 / M6 pitch / M7 width)            M6      M7      VDD     VSS
=========================================  ======  ======  ======  ======
0.12 at 5.4 / 8.64 / 0.544 (first)          9.0%   21.6%   5.08%   3.62%
M5 0.216 at 2.7 over the macros only        9.0%   21.6%   4.85%   3.75%
0.12 at 2.7 / 8.64 / 0.672                  9.0%   25.8%   3.15%   2.89%
0.12 at 2.7 / 8.64 / 0.768                  9.0%   29.1%   2.96%   2.76%
0.216 at 2.7 / 7.56 / 0.672                10.4%   25.8%   2.75%   2.41%
0.216 at 2.7 / 6.48 / 0.672 (chosen)       12.1%   25.8%   2.32%   2.25%
=========================================  ======  ======  ======  ======

We took the last one: it is the only variant with some margin under 3% while
M6 stays near a tenth of its tracks and M7 well inside its 30%. The margin
matters because sign-off takes the typical corner and the workload's activity,
which this estimate does not know.

Not checked: the drop with the workload's activity, and the drop on the routed
design. The denser M5 straps add via stacks through M3 and M4 at every rail,
which takes some M4 capacity in the middle channel; run6 measures that.
