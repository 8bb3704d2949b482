signoff_run26: make signoff from a clean checkout
=================================================

``make signoff`` in a fresh clone of commit 74b61a9 with an empty build
folder, at the flow's eight threads and sign-off's default core count. It
rebuilt synthesis, the platform, every layout stage, the ECO and the views
in 14 minutes, and then ran ``signoff run signoff/trc.toml``, which ended
after 1 hour 55 minutes with SIGNOFF PASS. The project's own checks that
``make signoff`` runs last then stopped at the first of them: the floorplan
check reads the placed DEF, which the views leave out, so it could not run.
A CI run shared the machine from 03:47 to 04:08.

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 70 s
  ...
  PASS  ir           2 of 2 items passed, 1726 s
  PASS  routing      6 of 6 items passed, 1798 s
  PASS  exceptions   3 of 3 items passed, 6892 s
  PASS  clocks       16 of 16 items passed, 6893 s
  PASS  constrained  19 of 19 items passed, 6894 s
  PASS  sdc          21 of 21 items passed, 6896 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS trc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  make checks
  FAIL  floorplan/run  the check could not run: no file build/flow/placed.def

Rebuilt layout
--------------

The ECO's last round ended at +7.56 ps of setup and +11.27 ps of hold in the
flow's own timing, as in run21. The DEF, LEF, netlist, both Liberty views,
the SPEF and both SDC files are byte for byte those of run21's build. The
GDS differs only in the dates that each write stamps into its library and
cell headers, and a geometric comparison of the two in KLayout found every
cell and shape equal.

Figures against the README
--------------------------

Every figure of the run equals signoff_run25's, and the record check
compared its 17 items with ``runs/signoff.csv`` and passed. The one
difference is in the ``rtl`` check, whose proof leaves a different number of
compare points to its 20,000 random cycles in each run: 3,586 of 78,315
here, 1,206 in signoff_run25. The check passed in both.

==============================  ===========================================
figure                          signoff_run26
==============================  ===========================================
setup, ``func``, SS / TT / FF   +9.5 / +124.6 / +170.7 ps
hold, ``func``, SS / TT / FF    +35.6 / +20.6 / +11.3 ps
setup, ``shift``, SS            +202.7 ps
static drop                     VDD 2.39%, VSS 2.22%
die                             76,260 um2 (goal at most 76,300)
coverage                        lines 99.7%, branches 99.0%
mutants                         28 of 30, 19 of 20 in control logic
==============================  ===========================================

Fix
---

Commit bfe95be makes the floorplan check build the placed DEF first. In the
same checkout, ``make checks`` then wrote the placed DEF from the saved
placement database without redoing any stage, and every check passed:
floorplan 135 items, stack 5, targets 6, clock 5, scan shift 34, known
outputs 20 on the RTL and 20 on the netlist.
