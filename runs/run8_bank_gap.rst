run8_bank_gap: room for the east region
========================================

Run7b with the gap between the two banks of a row narrowed from 12 to 8 um,
so the east region grows from 29.4 to 33.4 um. Same netlist as run7b.

Result
------

==================  =======  =======
figure              run7b    run8
==================  =======  =======
overflow, total     51       16
setup WNS (ps)      +2.2     -4.0
setup TNS (ps)      0        -4.0
hold WNS (ps)       -5.8     +10.1
cells               145,115  151,668
SLVT share          16.5%    21.1%
area (um2)          49,093   49,544
==================  =======  =======

The crowding beside the south macro row's east corner is gone. The 16 tracks
left are single tracks on single gcell edges (10 on M6), none short of raw
tracks.

The one setup miss is again the fill bus clock gate, from the L2 port::

  u_fill.u_bus_gate.u_icg/ENA   -3.97 ps

l2_fill_valid has 450 ps outside the block against the mean clock arrival,
and gates the clock of the fill register, whose clock gate sits high in the
tree and sees its clock about 185 ps before the registers. Placement can only
shorten the wire; the path wants the enable registered inside the block, or
a clock gate for fewer registers, lower in the tree. That is the fill path's
RTL and is reported to its owners.
