run23_sram_lead: SRAM clocks fed ahead of the registers
========================================================

Release 1.0's placement, with three changes made together after the layout
census (run22_layout_census):

* each SRAM clock pin fed from the register tree through a chain of one to
  three buffers of its own, tapped up to four levels above its nearest leaf,
  the feed chosen on the placement for a lead of 40 ps at SS;
* clock wires estimated with M5's resistance before routing, in place of the
  platform's 51 ohm/um;
* a hold margin of 6 ps in place of 10 ps;

and the threshold voltage recovery after the ECO. The same settings were
run twice from the clock tree at eight threads, with the same figures at
every stage.

=====================================  ===========  ===========
figure                                 run21        run23
=====================================  ===========  ===========
hold cells after the clock tree        25,949       12,421
hold cells added at global route       5,512        4,212
hold cells added in the ECO            7,259        4,853
hold cells after layout (census)       38,720       21,458
standard cells after layout            154,739      136,881
global route overflow (first pass)     not kept     1,858
router violations                      0            0
ECO end, setup / hold                  +7.56 /      +10.67 /
                                       +11.27 ps    +9.29 ps
after the Vt recovery, setup / hold    (none)       +5.02 /
                                                    +9.29 ps
SLVT share                             15.6%        17.4%, then 1.9%
SRAM lead at SS (check-clock)          -111.0 to    19.9 to
                                       -3.7 ps      59.0 ps
SRAM lead at FF (check-clock)          -51.2 to     1.5 to
                                       -6.1 ps      21.4 ps
=====================================  ===========  ===========

The hold cells ahead of the SRAM inputs fell from 6,180 to 734, and those
ahead of shared logic from 8,834 to 782. The shift paths still hold 14,938.

On the routed layout the leads came out 10 ps smaller to 10 ps larger than
on the placement's estimate at SS, and at FF only 0.08 to 0.44 of the SS
lead, since the feeds' wires keep their delay at FF while the tree's cells
speed up. ``g_bank[3].u_bank.g_deep[0].g_data[3]`` led by 19.9 ps at SS and
1.5 ps at FF, and ``g_bank[1]``'s first two data macros by 4.4 and 7.6 ps at
FF. The check failed on these. Run24 chooses the feed with both corners.

Setup into the SRAMs after the Vt recovery: ten macros keep 5.2 to 9.1 ps
at their inputs with leads of 20 to 59 ps, the rest 18 to 166 ps. Hold at
their inputs is at least 21.6 ps at FF, and hold of the paths out of them at
least 140 ps.
