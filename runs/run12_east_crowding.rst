run12_east_crowding: a new netlist that overflows the east region
===================================================================

A new netlist had landed (88,630 cells, 23,799 registers, 42,006 um2 with the
macros), and run12 went through every stage with run11's settings and the
writeback buffer's gaps at 0.48 um. Global routing failed::

  Total          8495189       4222619           49.71%             9 /  7 / 13320
  [WARNING GRT-9012] 25% of the die asks for more than detailed routing can
  fill, up to 147% near (298.7, 38.8) um. ... 77 gcell edges short of free
  tracks, it is unlikely to close
  [ERROR GRT-0116] Global routing finished with congestion.

Of the overflow 7,780 tracks were vertical (M3 alone 6,197) and 5,540
horizontal, nearly all in the south half of the east region and the last pin
channel of bank 3, x = 280 to 335 um and y = 0 to 110 um. The 5,989 cells
placed there after the clock tree were mostly the engine port (1,746),
rebuffers (1,621), bank 3 (656), the port chains (639) and the port buffers
of the east edge (1,030).

The east region was 34.3 um wide, after the west region had taken 65% of
what the banks leave. Run11 had routed with 10 tracks of overflow on nearly
the same design, so this region sits at the edge of what routes.

Next
----

run13 makes the pin channels 9 um in place of 10 and gives the east region
all that the banks and the west region's contents leave: 40.6 um in place of
34.3 um.
