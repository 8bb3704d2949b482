run6_channel_cap: density cap in the middle channel and the new grid
=====================================================================

Run5's netlist with the grid of run3_ir_grid (M5 straps 2.7 um apart, M6 at
12.1% and M7 at 25.8% of their tracks), and global placement held below 40%
density in the middle channel over the bank span. The cap is a partial
blockage made before the first global placement and removed before
legalization, since the detailed placer counts it as a blockage: the first
try, with the cap made in the floorplan, stopped in detailed placement::

  [WARNING DPL-9532] 1060 of them are fixed and lie under a placement blockage
  [ERROR DPL-0033] detailed placement checks failed during check placement.

Result
------

==================  =======  =======
figure              run5     run6
==================  =======  =======
overflow, total     481      441
middle channel      ~460     0
west spill strip    ~10      ~420
setup WNS (ps)      -1.1     -11.6
hold WNS (ps)       +1.2     +10.1
SLVT share          20.9%    21.3%
==================  =======  =======

The middle channel came clear, and the crowding moved to the strip between
the west edge and the writeback buffer, 12 um wide, where the 560 spill-port
pins, the spill logic and the west-facing pins of the buffer macros meet::

  [WARNING GRT-9012] 20% of the die asks for more than detailed routing can
  fill, up to 141% near (14.8, 67.3) um.

The denser M5 straps also took 12% of M3's and 19% of M5's global-route
capacity through their via stacks, with no overflow on either layer.

Setup at the fill bus clock gate lost 10 ps: l2_fill_valid comes in 450 ps
after the mean clock arrival and reaches u_fill.u_bus_gate.u_icg/ENA, whose
clock arrives 185 ps before the registers that it feeds::

  809.55 v input external delay (l2_fill_valid)
  1014.06 v u_fill.u_bus_gate.u_icg/ENA
  1074.28 ^ u_fill.u_bus_gate.u_icg/CLK
  -13.92 slack (VIOLATED)

Next
----

run7 widens the spill strip from 12 to 20 um, moving the writeback buffer
east; the east region gives up the 8 um.
