run4_density: lower placement density
======================================

Run3's floorplan, placed again with a target density of 0.50 in place of
0.60, then clock tree and global route with the layer capacities of run3.
Same netlist as run1 to run3.

Result
------

==================  =======  =======
figure              run3     run4
==================  =======  =======
overflow M2         841      306
overflow M4         1676     657
overflow M6         188      74
overflow, total     2588     1021
setup WNS (ps)      +3.1     -1.1
hold WNS (ps)       -6.6     +4.7
cells               132,223  135,991
SLVT share          14.6%    16.6%
==================  =======  =======

The clock tree came out at 306.2 to 325.3 ps of latency with 19.1 ps of
skew. The one setup miss left is the enable of the fill bus clock gate
(u_fill.u_bus_gate.u_icg/ENA, -1.1 ps).

What is left of the overflow lies in the middle channel at x = 200 to 240 um
and 260 to 300 um, at the mouths of bank 1's and bank 3's pin channels, where
the buses to the east pass the banks' row logic::

  [WARNING GRT-9012] 16% of the die asks for more than detailed routing can
  fill, up to 132% near (217.7, 144.8) um.

Spreading halved the overflow again for about one picosecond of setup, so
run5 goes on to a density of 0.45.
