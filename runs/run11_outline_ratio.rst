run11_outline_ratio: the die, not the core, at 1.5 to 1
========================================================

The project's floorplan check (``make check-floorplan``) on run10's placed
DEF failed two items::

  FAIL  floorplan/outline/aspect  die 337.554 x 226.530 um, width over height 1.4901
  FAIL  floorplan/macros/buffer/u_writeback.g_check_ram\[2\].u_sram.u_ram
        at x 22.16 to 36.79 um, y centre 115.08 (core middle 113.27), pins west

The outline script had set the core at 1.5 to 1, and the margin of 2.16 um on
every side then made the die 1.49 to 1. It now solves for a die height h with
(1.5 h - 2 m)(h - 2 m) equal to the core area at 60%, so the die is 1.5 to 1
and the core a little wider. The writeback buffer's stack reached above the
core's middle, so the gaps between its macros went from 1.08 to 0.54 um.

=====================  ============  ============
figure                 run10         run11
=====================  ============  ============
die (um)               337.6x226.5   338.6x225.7
width over height      1.4901        1.5002
top buffer macro y     115.08        112.92
global route overflow  7             10
setup WNS, 7_eco (ps)  +0.38         +8.37
hold WNS, 7_eco (ps)   +10.69        +2.74
router violations      0             0
cells                  145,032       149,558
SLVT share             19.8%         18.5%
area (um2)             48,773        49,226
static drop VDD/VSS    4.84/3.83%    3.94/3.13%
=====================  ============  ============

The aspect item passes now. The top buffer macro's centre still lies 0.06 um
above the core's middle (112.86 um), so the gaps go down to 0.48 um in run12.
The static drop moved by almost a point between two placements of one netlist,
which says how much of it is set by where the channel cells happen to land.
