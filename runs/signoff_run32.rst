signoff_run32: the release run of release 1.1
=============================================

In a clean checkout of commit d2b9cd4 beside the locked files, ``make
views`` at eight threads rebuilt run24's layout and every view in 12
minutes: the DEF, netlist, LEF, both Liberty views, all four SPEFs and
both mode SDCs are byte for byte those of run25_cut_resistance. The GDS
differs only in the dates of its 218 library and structure headers: with
those masked, the two files are equal. ``signoff run
signoff/trc.toml --release`` then ran from 06:20 to 07:51 (1 hour 32
minutes) and gave SIGNOFF PASS: 29 checks passed, and frozen, antenna,
rebuilt, levels and faults had nothing to judge. With ``--release`` no
pending row could excuse a failure. The lock check compared the locked
files (3 of 3 items), and the record check held the run's 17 main figures
within 2% of ``runs/signoff.csv``, whose power figure signoff_run31 had
renewed at SS.

::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  size         2 of 2 items passed, 44 s
  PASS  placement    4 of 4 items passed, 47 s
  PASS  structure    6 of 6 items passed, 53 s
  PASS  design       14 of 14 items passed, 67 s
  PASS  grid         7 of 7 items passed, 87 s
  PASS  crossings    7 of 7 items passed, 140 s
  PASS  equiv        6 of 6 items passed, 369 s
  PASS  bench        16 of 16 items passed, 379 s
  PASS  lvs          7 of 7 items passed, 400 s
  PASS  coverage     3 of 3 items passed, 486 s
  PASS  electrical   13 of 13 items passed, 641 s
  PASS  parasitics   3 of 3 items passed, 644 s
  PASS  corners      14 of 14 items passed, 646 s
  PASS  slack        36 of 36 items passed, 646 s
  PASS  macros       19 of 19 items passed, 745 s
  PASS  power        4 of 4 items passed, 957 s
  PASS  gatesim      24 of 24 items passed, 1105 s
  PASS  drc          3 of 3 items passed, 1132 s
  PASS  ir           2 of 2 items passed, 1198 s
  PASS  mutants      2 of 2 items passed, 1270 s
  PASS  routing      6 of 6 items passed, 1302 s
  PASS  rtl          7 of 7 items passed, 1396 s
  PASS  exceptions   3 of 3 items passed, 5548 s
  PASS  constrained  19 of 19 items passed, 5549 s
  PASS  clocks       16 of 16 items passed, 5549 s
  PASS  sdc          21 of 21 items passed, 5551 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS trc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=====================================  ==================  ==================
figure                                 signoff_run29       signoff_run32
=====================================  ==================  ==================
setup, func at SS                      +4.1 ps             +4.1 ps
hold at FF, at SS                      +10.5, +26.3 ps     +10.5, +26.3 ps
power at the workload                  251.03 mW (TT)      243.46 mW (SS)
static drop VDD                        16.7 mV (TT power)  18.5 mV, 2.94%
static drop VSS                        15.6 mV (TT power)  17.2 mV, 2.73%
port register skew, clk at SS          25.0 ps             25.0 ps
mutants, all and control               28/30, 19/20        28/30, 19/20
coverage, lines and branches           99.7%, 99.0%        99.7%, 99.0%
=====================================  ==================  ==================

The timing figures are those of signoff_run29 to the picosecond, since the
layout and the sign-off's own extraction did not change; only the power
corner did. The worst setup path is still ``req_b_slot[5]`` to
``u_request.tag_name_q[16]`` and the worst hold at FF ``u_fill.job_addr[13]``
to the scan input of ``u_fill.l2_req_addr[12]``. The drop is that of
signoff_run30. The rtl check again left 1,227 of 78,315 compare points to
random cycles, and the same three mutants survive.

``make checks`` passed in the same checkout while the timing audits ran
(135, 5, 6, 7, 34, 20 and 20 items). CI at commit ad4eae3, whose design,
flow and sign-off files are d2b9cd4's, passed in a fresh clone with an
empty HOME in 17.9 minutes.
