run21_die_goal: the outline held inside the die-area goal
=========================================================

The locked limits hold the die to at most 76,300 um2, the outline of the RTL
at its freeze at 60% starting utilization. The L2 port register that
followed the freeze (run19) added about 1,450 synthesized cells, and the
floorplan, which sized the core from the netlist at exactly 60%, gave a die
of 339.228 x 226.260 um (76,754 um2) on run19 and run20, 0.6% over. Sign-off
failed the goal in signoff_run22 and signoff_run23.

The requirements give both the 60% starting utilization and, through the
locked goal, the die area. The floorplan now keeps the outline inside the
goal where the netlist has grown past it, and rounds rows and sites down so
that the die stays inside (commit f8191f3). The utilization setting stays
60%, and the starting utilization becomes 60.4%, which the floorplan check
holds to 60 within one point. The other choice, a port register of fewer
bits, would have changed the frozen RTL again.

Run20 shares run19's stages up to the routed database, so its first rows
below are run19's. Every stage was run again from the floorplan, first at six threads as a
trial and then at the flow's eight threads from the committed scripts, with
the same figures at every stage.

=============================  ======================  ======================
figure                         run20                   run21
=============================  ======================  ======================
die                            339.228 x 226.260 um    338.256 x 225.450 um
                               (76,754 um2)            (76,260 um2)
core                           334.908 x 221.940 um    333.936 x 221.130 um
starting utilization           60.0%                   60.4%
4_cts setup / hold             -13.18 / -59.72 ps      +0.27 / -0.07 ps
global route                   287 edges over the      15 edges over the
                               adjusted capacity by    adjusted capacity by
                               289 tracks              15 tracks
router violations              0                       0
ECO, first extraction          +5.10 / -9.47 ps        +13.90 / +2.02 ps
ECO, end (setup / hold)        +4.94 / +5.16 ps        +7.56 / +11.27 ps
electrical rounds in the ECO   3, the last one clean   none needed
port buffers put back          390                     438
design area after layout       49,893 um2              49,634 um2
=============================  ======================  ======================

The smaller core did not cost timing or routing here: the placement of this
run happened to give the tree step a clean start, and the ECO closed in its
first two rounds. One run is no proof that a 0.8% smaller core is easier to
route; it says that this one was not harder.

Sign-off's timing of run21 in the whole run signoff_run25: setup +9.5 ps in
``func`` at SS (``req_w_slot[2]`` to ``u_request.tag_name_q[31]``), hold
+11.3 ps at FF, both better than run20's +5.0 and +5.2 ps. The tightest
clock gate enable from a port is now the result queue entry 1 gate from
``eng_res_valid`` (+9.9 ps at SS).

``make checks`` passed on run21: floorplan 135 items (starting utilization
60.37%, placed 63.2%), stack (M7 straps 27.6%, M6 18.1%), targets (SLVT
15.6% of 154,739 instances), clock (port registers within 22.0 ps of the
mean, skew 57.3 ps at the ``clk`` registers, SRAM clock pins +3.7 to
+111.0 ps from their mean), scan shift and known outputs. The feed points
generated from run21's DEF are the committed ones. ``make view-timing``
passed at SS and FF (hold in the views at most 0.26 ps kinder than the
block).
