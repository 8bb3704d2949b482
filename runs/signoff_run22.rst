signoff_run22: the whole sign-off run on run19's layout, audits included
========================================================================

``signoff run signoff/trc.toml -j 8 --record`` on the hand-off layout of
run19 (the DEF and GDS of the ECO at commit 87d847b, from a clean build, and
its synthesized netlist), with the configuration and pending list of commit
87d847b, in both modes at SS, TT and FF. It started at 21:40 and ended after
1 hour 59 minutes with SIGNOFF FAIL. For the first time the four timing
audits ran to their end, and every item that they judge passed. They count
as failed only because the pending list still had a row for each, from
their time-out in signoff_run20, and a row under which nothing fails is
itself a failure. The other failure is the die-area goal.

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 65 s
  PASS  placement    4 of 4 items passed, 78 s
  PASS  structure    6 of 6 items passed, 84 s
  PASS  design       14 of 14 items passed, 103 s
  PASS  grid         7 of 7 items passed, 114 s
  PASS  crossings    7 of 7 items passed, 196 s
  PASS  equiv        6 of 6 items passed, 395 s
  PASS  lvs          7 of 7 items passed, 908 s
  PASS  bench        16 of 16 items passed, 1069 s
  PASS  electrical   13 of 13 items passed, 1162 s
  PASS  parasitics   3 of 3 items passed, 1165 s
  PASS  slack        36 of 36 items passed, 1171 s
  PASS  corners      14 of 14 items passed, 1171 s
  PASS  rtl          7 of 7 items passed, 1301 s
  PASS  power        4 of 4 items passed, 1309 s
  PASS  coverage     3 of 3 items passed, 1466 s
  PASS  macros       19 of 19 items passed, 1673 s
  PASS  ir           2 of 2 items passed, 1697 s
  PASS  gatesim      24 of 24 items passed, 1967 s
  PASS  routing      6 of 6 items passed, 2297 s
  PASS  drc          3 of 3 items passed, 2426 s
  PASS  mutants      2 of 2 items passed, 2579 s
  FAIL  exceptions   3 of 4 items passed, 7138 s
          fail pending/run: nothing fails under the pending row
          trc:exceptions:run: remove the row
  FAIL  clocks       16 of 17 items passed, 7139 s
          fail pending/run: nothing fails under the pending row
          trc:clocks:run: remove the row
  FAIL  constrained  19 of 20 items passed, 7139 s
          fail pending/run: nothing fails under the pending row
          trc:constrained:run: remove the row
          note: timed by set_max_delay alone, with no port budget:
          presetn, rst_n
  FAIL  sdc          21 of 22 items passed, 7141 s
          fail pending/run: nothing fails under the pending row
          trc:sdc:run: remove the row
  FAIL  goals        2 of 3 items passed, 0 s
          fail die_area_um2: 76754 (at most 76300)
  SIGNOFF FAIL trc (not signed off): 23 passed; failed: clocks, sdc,
  constrained, exceptions, goals; not applicable: frozen, antenna, rebuilt,
  levels, faults, record

The four rows were removed (commit d895794), and the die-area goal was
listed as pending with its cause (commit 0474d4c).

The audits
----------

Each mode's audit began about 19 minutes into the run and traced every port
alone, once before and once after the exceptions. Both ended in about two
hours, against the three hours at which the time-out stopped them in
signoff_run20 with half the second census left; the run shared the machine
with a flow run and a partial sign-off run for part of that time. Their
figures: 108,018 timed endpoints, 14 exceptions that cover 628 endpoints,
and the largest ``set_max_delay`` at 0.9 ns. The reset inputs are timed by
``set_max_delay`` alone, as the constraints intend.

Figures
-------

Setup +5.0 ps in ``func`` at SS (``req_b_slot[1]`` to
``u_request.tag_name_q[17]``), hold +5.9 ps at FF (a check macro's
``wd_in[28]`` in bank 3), static drop 2.38% on VDD and 2.21% on VSS,
252.5 mW at the workload, 89,784 synthesized cells in sign-off's count,
wire length 2.42 m. The run wrote these and its other figures to
``runs/signoff.csv``; the whole run signoff_run24 on run20's layout wrote
the file again, and that is the committed version.
