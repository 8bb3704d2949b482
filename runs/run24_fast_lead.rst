run24_fast_lead: SRAM feeds chosen at both corners
==================================================

Run23's settings, with each SRAM's feed now chosen on the placement at both
corners: the lead at SS as near 40 ps as it can be, while a lead at FF under
10 ps counts twice against it. Feeds one level higher and feeds of a weak
and a strong buffer were added to the choice, and feeds from level 5, which
slowed the registers by 20 ps, were taken out.

=====================================  ===========  ===========
figure                                 run23        run24
=====================================  ===========  ===========
hold cells after the clock tree        12,421       12,029
hold cells added at global route       4,212        4,024
hold cells added in the ECO            4,853        4,682
hold cells after layout (census)       21,458       20,660
standard cells after layout            136,881      136,643
global route overflow (first pass)     1,858        1,559
router violations                      0            0
ECO end, setup / hold                  +10.67 /     +10.56 /
                                       +9.29 ps     +10.45 ps
after the Vt recovery, setup / hold    +5.02 /      +5.00 /
                                       +9.29 ps     +10.45 ps
SLVT share after the Vt recovery       1.9%         2.0%
leakage of the standard cells at SS    1,692 uW     1,687 uW
SRAM lead at SS (check-clock)          19.9 to      26.1 to
                                       59.0 ps      55.6 ps
SRAM lead at FF (check-clock)          1.5 to       7.2 to
                                       21.4 ps      20.8 ps
=====================================  ===========  ===========

``make check-clock`` passed on run24. The hold cells ahead of the SRAM
inputs fell to 509 and those ahead of shared logic to 594. The shift paths
hold 14,911 and the register data inputs 4,644.

In the ECO's first hold pass 18 endpoints missed hold after the input ports
got their buffers back, and the pass added 3,636 cells. Timed alone on the
routed database before those buffers, the same pass added 13.

Release 1.0 kept 38,720 hold cells, so run24 is 46.6% below it, short of
the aim of half (19,360). Of the three attempts, run23 and run24 cut the
hold cells at the SRAMs. Run23b, which kept each scan chain to one clock
gate's tree, halved the hold cells after the tree but overflowed global
routing and was taken back. The shift paths are now what limits the count.
