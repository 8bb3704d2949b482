run3_layer_capacity: more of M6 and M7 for global routing
===========================================================

Run2's placement and clock tree, routed again with the layer capacities of
flow/scripts/pre_global_route.tcl: M2 to M4 at 75% of their tracks, M5 at
85%, M6 and M7 at 90%.

Result
------

=============  =======  =======
overflow       run2     run3
=============  =======  =======
M2             3455     841
M3             254      19
M4             5133     1676
M5             180      2
M6             7418     188
M7             202      0
total          16642    2726
after repair   15110    2588
=============  =======  =======

The buses moved onto M6, which now runs at 46% of its capacity. What is left
is on M4 and M2 in the middle channel between x = 150 and 300 um, thickest
over bank 1 around (220, 110) um, where the bank's row logic and the port
chains sit at their densest. The router also warned that 18% of the die asks
for more than detailed routing can fill, up to 130% near (265.6, 140.2) um.

Timing at global route, as the repair estimated it: setup +3.1 ps, TNS 0,
hold -6.6 ps (TNS -13.8 ps) into SRAM write data after 5,824 hold buffers.

Next
----

The remaining overflow is local crowding of cells, not a shortage of tracks
across the cut, so run4 spreads the cells with a lower placement density
(0.50 in place of 0.60).
