signoff_run28: power of release 1.0 by itself
=============================================

``signoff run signoff/trc.toml --only power`` on release 1.0's layout
(run21), rebuilt by ``make views`` from commit a5a1333, for the layout
census (run22_layout_census). Only the power check ran, so the verdict is
SIGNOFF PARTIAL. Its figures are those of the whole runs on that layout.

::

  PASS  power        4 of 4 items passed, 908 s
  figures: power_mw=252.43
  SIGNOFF PARTIAL trc (not signed off): 1 passed; not run: lock, design, ...

==========================  ==========
figure                      mW
==========================  ==========
power at the workload       252.43
macros                      200.56
clock network               9.06
sequential                  21.20
combinational               21.61
internal / switching        102.83 / 26.94
leakage                     3.66
==========================  ==========

The workload ran 5,502.6 ns, without cell delays, so glitch power is left
out, and the macros' power is what their views and the limits state. ``power/instances.tsv`` gives each instance's
power, which the census sums by role.
