run20_port_buffers: input buffers back at their pins
====================================================

The port timing comparison of the Liberty views against the block
(``make view-timing``, views_run22 on run19's layout) failed at 41 inputs at
SS, 19 of them at FF too: the views asked 5.0 to 12.2 ps less hold than the
block. Every one of them had a long wire on the pin, 13 to 29 fF, which a
timing view lumps into the pin's capacitance. At ``l2_fill_data[460]`` the
first cell was a delay cell 86 um from the pin. The port buffers that the
floorplan stage puts at the pins had been turned into delay cells by hold
repair, and legalization then found no room for the larger cells at the
crowded west and east edges and moved them inside. The electrical repair
also buffered some port nets far from the pin (``eng_res_data[416]``: a
buffer 104 um inside).

A top that trusted those views would have missed hold at those inputs, so
the layout was changed, not the views. The ECO's first round now gives each
input port whose loads are not one buffer within 10 um of its pin a buffer
at the pin again, and keeps it out of the later repairs (commit 15488d8).
Clock ports are left alone.

Result
------

Only the ECO and the views were run again, from run19's routed database.
390 ports got a buffer. The ECO's last setup round then read -68 ps, and
the rounds of electrical, setup and hold repair on each new extraction
brought it back, the third one to no miss:

=========================  ===============  ===============
flow's timing              run19            run20
=========================  ===============  ===============
after the last round       +3.22 / +5.05    -68.08 / +5.66
repair round 1             -0.79 / +5.50    -7.92 / +5.68
repair round 2             -0.80 / +5.52    -13.32 / +3.93
repair round 3             -0.63 / +5.83    +4.94 / +5.16
(setup / hold, ps)         (before the      (electrical and
                           setup pass was   setup in each
                           in the rounds)   round)
=========================  ===============  ===============

The run19 column is the first build of this session, before setup repair
joined the electrical rounds; run19's hand-off layout came from the second
build, which ended at +5.31 and +5.80 ps. run20 needed all three rounds that
the ECO allows, so the next change to the layout may well need a fourth.

============================================  ==============  ==============
figure                                        run19           run20
============================================  ==============  ==============
inputs whose farthest load is over 20 um      not counted     1 (``pclk``,
from the pin                                                  its tree root)
farthest load of a data input                 104 um          16.2 um
view against block, hold, worst at SS         12.2 ps kinder  0.22 ps kinder
view against block, hold, worst at FF         7.0 ps kinder   0.12 ps kinder
``make view-timing``                          failed          passed
============================================  ==============  ==============

The hold that the block asks at ``l2_fill_data[460]`` at SS went from 179.8
to 219.8 ps, and at other inputs it moved too. The tables of run19 were
overwritten by run20's, so the change was not compared port by port. The
integration notes give run20's figures.

What was not run
----------------

The four timing audits of sign-off were not run on this layout. The other
sign-off checks ran on it as signoff_run23. ``pclk``'s tree root stays
87.6 um from its pin.
