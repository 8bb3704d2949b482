run7_spill_strip: a wider strip for the spill port
===================================================

Run6 with the writeback buffer 8 um further east, so the strip between the
west edge and the buffer's pins is 20 um wide. The west region is now 63.3 um
and the east region 29.4 um.

Result
------

==================  =======  =======
figure              run6     run7
==================  =======  =======
overflow, total     441      191
west spill strip    ~420     0
setup WNS (ps)      -11.6    +5.9
hold WNS (ps)       +10.1    +0.6
cells               147,041  140,930
SLVT share          21.3%    13.9%
area (um2)          49,248   48,749
==================  =======  =======

The clock tree had 316.9 to 338.4 ps of latency and 21.5 ps of skew. The
fill bus clock gate now meets setup, since its enable logic found room near
the west edge. What is left of the overflow is spread thin over M2 to M7 (40,
15, 35, 39, 64 and 31 tracks) in small spots: over bank 0's last macro, in
bank 1's east part and in the east region. None of it is short of raw tracks.

Next
----

run7b routes this placement again with the reserve on M2 to M4 at 22% in
place of 25%, and on M5 at 10% like M6 and M7.
