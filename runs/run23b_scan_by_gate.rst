run23b_scan_by_gate: scan chains kept to one clock gate's tree (taken back)
===========================================================================

Run23's settings, with the scan chains stitched so that the flops of one
clock net (a gate's or the root's) follow one another in each half of a
chain, in bands of 5 um that turn at each end. The census of release 1.0
had 18,205 hold cells on shift paths, many of them between the trees of
two gates with up to 30 ps of skew at FF (run22_layout_census). The run was
made at four threads, as a trial.

=====================================  ===========  ===========
figure                                 run23        run23b
=====================================  ===========  ===========
scan wire between flops (16 chains)    79,900 um    131,600 um
hold cells after the clock tree        12,421       6,462
global route wire length               2,573 mm     2,630 mm
global route overflow (first pass)     1,858        16,466
ECO, setup after routing (round 1)     +10.67 ps    -55.57 ps
ECO, setup after round 2               (met)        -81.15 ps
ECO, setup after round 3               (met)        -202.35 ps
=====================================  ===========  ===========

The hold cells after the tree halved, but a chain that keeps to one gate's
flops runs back and forth across its stripe, and the scan wires grew by
65%. Global routing overflowed, and the routed nets came out much longer
than their estimates. The worst path after the first ECO round ran from
``g_bank[2].u_bank.row_data[140]`` to the port chain through a repair
buffer that drove 49 fF with a slew of 329 ps::

  _096000_/Y (INVx1_ASAP7_75t_SL)       15.8 fF  183.1 ps  124.2 ps
  load_slew63630/Y (BUFx2_ASAP7_75t_L)  49.2 fF  329.1 ps  130.3 ps
  slack (VIOLATED)                                         -55.6 ps

Each ECO round made it worse, so the run was stopped in the third round
and the stitching by location was put back. A grouping that keeps the
chain's wire length, for example by clock gate only within a few rows of
sites, was not tried.
