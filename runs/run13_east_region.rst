run13_east_region: 9 um pin channels and a wider east region
=============================================================

Run12's netlist with the pin channels at 9 um and the east region taking all
that the banks and the west region's contents leave (40.6 um in place of
34.3 um; the west region is now exactly the spill strip, the writeback buffer
and one channel, 62.3 um).

=====================  ==========  ==========
figure                 run12       run13
=====================  ==========  ==========
global route overflow  13,320      102
router violations      (failed)    0
setup WNS, 7_eco (ps)              +9.86
hold WNS, 7_eco (ps)               +9.87
cells                              143,519
SLVT share                         18.6%
area (um2)                         48,801
utilization                        66.0%
static drop VDD/VSS                3.55/2.86%
=====================  ==========  ==========

The east region routed again. Global routing kept 102 tracks of overflow
against the adjusted capacity (48 on M6, 27 on M2, 26 on M4), none against the
raw tracks, and detailed routing ended with no violation, so the ECO and the
hand-off went on from it. The project's floorplan check passed all 135 items
on this placement, the buffer stack included (top macro centred 0.18 um below
the core's middle).

The netlist of this run was taken back in the RTL while it ran (the reset gate
on l2_req_valid), so run14 repeats it on the netlist of the current RTL.
