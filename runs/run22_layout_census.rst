run22_layout_census: where the layout of release 1.0 spends cells and power
==========================================================================

Release 1.0 (commit a5a1333, the layout of run21) was rebuilt from a clean
build with ``make views`` and measured with ``make layout-census``, which
sorts every instance of the hand-off database by the step that made it and
follows each hold cell down to the endpoints that it delays. Sign-off's
power check was run alone on the same layout (signoff_run28, ``signoff run
signoff/trc.toml --only power``), and its power of each instance was summed
by the same roles.

Cells
-----

Synthesis writes 89,784 standard cells and the 25 macros. The routed netlist
has 154,739 standard cells, so layout added 64,955.

==========================================  =======  ==========
role (instances of run21)                   cells    area (um2)
==========================================  =======  ==========
synthesized logic                            63,229    6,935.4
registers                                    24,315    8,863.1
clock gates                                      43       11.3
clock tree buffers, SRAM feeds included       1,544      287.4
hold repair                                  38,720    2,883.6
setup repair (placement and later)           22,226    1,567.0
electrical repair                               841       90.1
port buffers                                  3,821      296.9
taps                                         14,344      418.8
==========================================  =======  ==========

Hold repair is the largest part. Its cells came at three stages: 25,949
after the clock tree, 5,512 more at global routing and 7,259 in the ECO.
Sorted by the first endpoint or gate that each cell drives:

=================================  ======
hold cells ahead of                cells
=================================  ======
scan inputs (shift paths)          18,205
logic gates (shared stretches)      8,834
SRAM inputs                         6,180
register data inputs                5,425
output ports                           73
other                                   3
=================================  ======

All 38,011 endpoints with less than 50 ps of hold slack are bound by the
fast corner. The repair aims at 10 ps, yet most of them end far above it. At
the scan inputs the slack lies between 10 and 35 ps, and at each SRAM the
worst input keeps 24 to 41 ps at FF. The padding was placed after the
clock tree on estimated wires, and the routed layout then gave more slack
than the estimate.

The clock explains most of that. The platform estimates clock wires at
51 ohm/um, while the tree is routed on M4 to M6 at 12 to 20 ohm/um. Long
clock nets therefore looked late after the tree was built. The SRAM feeds
are such nets, and once routed the SRAM clock pins came 3.7 to 111.0 ps
after the registers' mean at SS and 6.1 to 51.2 ps after it at FF
(``make check-clock``), where the plan has them about 40 ps ahead. Every
SRAM input therefore needed hold delay, and more of it on the estimate than
on the routed wires.

The scan chains were ordered by position alone, so a chain crossed between
the trees of different clock gates at almost every step. Such shift paths
met up to 30 ps of skew at FF, for example from ``g_bank[2].u_bank.raw_data``
to ``g_bank[1].u_bank.result_data``::

  launch clock at the register   172.2 ps   (gate u_raw_gate of bank 2)
  capture clock at the register  199.2 ps   (gate u_result_gate of bank 1)
  slack after one hold buffer     37.4 ps

Setup repair added 22,226 cells, 21,886 of them during timing-driven global
placement (5,713 buffers and 15,572 inverters). These serve paths that the
design closes with 7.6 ps to spare and were left as they are.

Power
-----

Sign-off's power at the workload (signoff_run28, 5,502.6 ns of
``+test=workload`` on the routed netlist, TT, extracted) is 252.43 mW. Of it
200.56 mW are the macros (81.56 mW from their views and 119.00 mW that the
limits add to each macro), and 51.87 mW the cells and wires.

==============================  ========  =========  =======  =====
role (mW)                       internal  switching  leakage  total
==============================  ========  =========  =======  =====
registers                         18.913      2.222    0.068  21.203
clock tree buffers                 2.876      6.138    0.006   9.020
clock gates                        0.033      0.006    0.000   0.039
synthesized logic                  2.555      5.438    0.179   8.172
setup repair                       1.200      6.283    0.125   7.609
hold repair                        1.861      0.901    0.045   2.808
port buffers                       0.451      1.953    0.012   2.415
electrical repair                  0.100      0.501    0.005   0.606
==============================  ========  =========  =======  =====

Leakage of the standard cells is 0.44 mW at TT. Of the 154,739 standard
cells 24,115 are SLVT (15.6%).

Targets for the recovery
------------------------

The hold cells are the part that the floorplan, the clock plan and the
settings cause, so the recovery starts there: the SRAM clocks ahead of the
registers as planned, clock wires estimated as they are routed, scan chains
that keep to one clock gate's tree, and a hold margin taken from the
correlation figures. The targets that *Alphecca-TRC specification* states
for release 1.1 come from this census: hold cells at most half of 38,720,
cells added by layout at least a quarter fewer than 64,955 (at most 138,500
standard cells after layout), and the power of cells and wires below
51.87 mW. The hold cells carry only 2.8 mW, so the power gain is expected
to be small. The SLVT cells that the slack does not need go back to LVT
after routing.

What was not done: the 21,886 buffers and inverters of timing-driven
placement were counted but not traced path by path, and the census does
not say which corner a cell was added for, only which corner binds the
endpoint now.
