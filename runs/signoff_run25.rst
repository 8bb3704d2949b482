signoff_run25: the whole sign-off run on run21's layout
=======================================================

``signoff run signoff/trc.toml -j 6 --record`` on the hand-off layout of
run21 (the DEF and GDS of the ECO from the flow of commit f8191f3, rebuilt
from the floorplan at eight threads, and its synthesized netlist), with the
configuration and pending list of commit 18c5407, in both modes at SS, TT
and FF. It started at 00:11 and ended after 2 hours 6 minutes with SIGNOFF PASS: 28 checks passed, and frozen, antenna, rebuilt, levels, faults and record had nothing to judge. It is the first whole run of this design that passes. A CI run
shared the machine from 00:34 to 00:57.

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 68 s
  PASS  design       14 of 14 items passed, 75 s
  PASS  placement    4 of 4 items passed, 77 s
  PASS  structure    6 of 6 items passed, 94 s
  PASS  grid         7 of 7 items passed, 131 s
  PASS  crossings    7 of 7 items passed, 241 s
  PASS  lvs          7 of 7 items passed, 951 s
  PASS  equiv        6 of 6 items passed, 1023 s
  PASS  macros       19 of 19 items passed, 1542 s
  PASS  coverage     3 of 3 items passed, 1569 s
  PASS  rtl          7 of 7 items passed, 1749 s
  PASS  power        4 of 4 items passed, 1773 s
  PASS  electrical   13 of 13 items passed, 1814 s
  PASS  parasitics   3 of 3 items passed, 1817 s
  PASS  corners      14 of 14 items passed, 1822 s
  PASS  slack        36 of 36 items passed, 1822 s
  PASS  bench        16 of 16 items passed, 1848 s
  PASS  ir           2 of 2 items passed, 2470 s
  PASS  gatesim      24 of 24 items passed, 2483 s
  PASS  routing      6 of 6 items passed, 3024 s
  PASS  drc          3 of 3 items passed, 3444 s
  PASS  mutants      2 of 2 items passed, 3645 s
  PASS  exceptions   3 of 3 items passed, 7542 s
  PASS  clocks       16 of 16 items passed, 7543 s
  PASS  constrained  19 of 19 items passed, 7543 s
  PASS  sdc          21 of 21 items passed, 7545 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS trc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures
-------

==============================  ===========================================
figure                          signoff_run25
==============================  ===========================================
setup, ``func``, SS / TT / FF   +9.5 / +124.6 / +170.7 ps
hold, ``func``, SS / TT / FF    +35.6 / +20.6 / +11.3 ps
setup, ``shift``, SS            +202.7 ps
worst setup path                ``req_w_slot[2]`` to
                                ``u_request.tag_name_q[31]``
worst hold path                 ``g_bank[1].u_bank.fill_low_data[229]`` to
                                ``fill_low_poison[3]`` (scan input)
static drop                     VDD 2.39%, VSS 2.22%, at the writeback
                                buffer's check macros
die                             338.256 x 225.450 um (76,260 um2)
coverage                        lines 1,160 of 1,164, branches 413 of 417
mutants                         28 of 30, 19 of 20 in control logic
equivalence (rtl)               1,206 of 78,315 compare points rest on
                                20,000 random cycles
==============================  ===========================================

The four timing audits ended 2 hours 6 minutes into the run and passed
every item, as in signoff_run22: 108,018 timed endpoints, 14 exceptions
over 628 endpoints, the largest ``set_max_delay`` 0.9 ns, and the reset
inputs timed by ``set_max_delay`` alone. The goals passed, the die at
76,260 um2 against at most 76,300. The run rewrote ``runs/signoff.csv``
with 15 figures (setup 9.546 ps, hold 11.259 ps, 89,784 synthesized cells in
sign-off's count, 252.4 mW, wire length 2.29 m).

Against signoff_run23 on run20's layout, setup at SS gained 4.5 ps and hold
at FF 6.1 ps, and the die-area goal, which failed there, is met.
