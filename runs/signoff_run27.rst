signoff_run27: the release run
==============================

``signoff run signoff/trc.toml --release -j 8`` in the clean checkout of
signoff_run26, brought to commit bfe95be, whose change touches only the
Makefile's order of the project's checks. The layout, netlist and views are
those that ``make signoff`` had rebuilt there, run21's hand-off layout. With
``--release`` an open item fails, and a pending row can excuse nothing. The
run started at 05:23 and ended after 2 hours 4 minutes with SIGNOFF PASS.
``make checks`` had passed in the same checkout just before it.

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 69 s
  PASS  placement    4 of 4 items passed, 79 s
  PASS  structure    6 of 6 items passed, 90 s
  PASS  design       14 of 14 items passed, 112 s
  PASS  grid         7 of 7 items passed, 125 s
  PASS  crossings    7 of 7 items passed, 224 s
  PASS  equiv        6 of 6 items passed, 331 s
  PASS  lvs          7 of 7 items passed, 493 s
  PASS  bench        16 of 16 items passed, 1144 s
  PASS  electrical   13 of 13 items passed, 1203 s
  PASS  parasitics   3 of 3 items passed, 1203 s
  PASS  slack        36 of 36 items passed, 1208 s
  PASS  corners      14 of 14 items passed, 1209 s
  PASS  coverage     3 of 3 items passed, 1412 s
  PASS  power        4 of 4 items passed, 1656 s
  PASS  ir           2 of 2 items passed, 2114 s
  PASS  macros       19 of 19 items passed, 2200 s
  PASS  gatesim      24 of 24 items passed, 2279 s
  PASS  rtl          7 of 7 items passed, 2333 s
  PASS  routing      6 of 6 items passed, 2496 s
  PASS  drc          3 of 3 items passed, 2808 s
  PASS  mutants      2 of 2 items passed, 2972 s
  PASS  exceptions   3 of 3 items passed, 7437 s
  PASS  clocks       16 of 16 items passed, 7438 s
  PASS  constrained  19 of 19 items passed, 7439 s
  PASS  sdc          21 of 21 items passed, 7441 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS trc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report marks the run as a release run. Frozen, antenna, rebuilt, levels
and faults had nothing to judge, as in every whole run of this design: the
configuration freezes nothing, the kit has no antenna rules, no view is
listed for comparison, no macro is a hardened block, and no fault of the
project's own is listed.

Every figure of the run equals signoff_run26's, apart from the bench's
simulation time (12.7 s against 13.3 s), and the record check passed its 17
items against ``runs/signoff.csv``. The rtl check left 1,206 of 78,315
compare points to its 20,000 random cycles, as in signoff_run25.

==============================  ===========================================
figure                          signoff_run27
==============================  ===========================================
setup, ``func``, SS / TT / FF   +9.5 / +124.6 / +170.7 ps
hold, ``func``, SS / TT / FF    +35.6 / +20.6 / +11.3 ps
setup, ``shift``, SS            +202.7 ps
worst setup path                ``req_w_slot[2]`` to
                                ``u_request.tag_name_q[31]``
static drop                     VDD 2.39%, VSS 2.22%, at the writeback
                                buffer's check macros
die                             338.256 x 225.450 um (76,260 um2)
coverage                        lines 1,160 of 1,164, branches 413 of 417
mutants                         28 of 30, 19 of 20 in control logic
DRC                             no marker in a judged rule in 157 of 782
                                windows
==============================  ===========================================

What the release leaves unchecked is what every run leaves: DRC on 157 of
the die's 782 windows, LVS on metal and vias traced to the cells' pins with
the SRAMs as black boxes, and SRAM timing and power from typical-only
abstract views, so those figures are estimates.
