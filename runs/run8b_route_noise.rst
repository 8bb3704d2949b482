run8b_route_noise: the last tracks of overflow
===============================================

Run8's placement and clock tree, routed globally again in two ways, to see
whether the last 16 tracks of overflow had a cause left.

=============================  ========  ==========  ==========
figure                         run8      run8b       run8c
=============================  ========  ==========  ==========
congestion iterations          30        50          30
reserve M2-M4 / M5-M7          22%/10%   22%/10%     20%/8%
overflow (tracks)              16        6           15
setup WNS (ps)                 -4.0      -3.4        -2.9
hold WNS (ps)                  +10.1     +3.4        (met)
=============================  ========  ==========  ==========

The remainder moves from spot to spot between trials, each spot one track
on one gcell edge, with no edge short of raw tracks. A smaller reserve did not
remove it, and more iterations moved it about, so we take it as the router's
noise rather than a crowded place. The setup miss is the fill bus clock gate
of run8 in every trial (u_fill.u_bus_gate.u_icg/ENA, -2.9 to -4.0 ps).

Decision
--------

Detailed routing starts from run8b: 6 tracks of overflow against the adjusted
capacity and none against the tracks, setup 3.4 ps short at one clock gate
enable from a port, hold met. This is short of the rule of no overflow at all
before detailed routing, and is recorded as such. The flow keeps 50
congestion iterations (commit 130c077); the reserves stay at 22% and 10%.
