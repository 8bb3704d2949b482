signoff_run29: the whole sign-off run of release 1.1
====================================================

``make views`` in a clean checkout of commit 1b8cb84 (under /var/cache, at
eight threads) rebuilt run24's layout, with the same figures at every stage
as run24 itself, and ``signoff run signoff/trc.toml --record`` then judged it.
The run started at 18:24 and ended after 1 hour 45 minutes with SIGNOFF
PASS: 27 checks passed. ``--record`` wrote the 15 main figures to
``runs/signoff.csv`` in place of release 1.0's, so the record check had
nothing to compare. The lock check found no locked files beside that
checkout and had nothing to judge there; ``signoff lock`` in the project's
own checkout passed (0 of 8 locked files missing or changed). ``make
checks`` then passed in the same checkout, and ``make view-timing`` passed at
SS and FF.

::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   lock         there is no ../shared/lock, so nothing was compared
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 55 s
  PASS  placement    4 of 4 items passed, 58 s
  PASS  structure    6 of 6 items passed, 65 s
  PASS  design       14 of 14 items passed, 82 s
  PASS  grid         7 of 7 items passed, 98 s
  PASS  crossings    7 of 7 items passed, 176 s
  PASS  lvs          7 of 7 items passed, 474 s
  PASS  bench        16 of 16 items passed, 486 s
  PASS  equiv        6 of 6 items passed, 714 s
  PASS  electrical   13 of 13 items passed, 745 s
  PASS  parasitics   3 of 3 items passed, 750 s
  PASS  corners      14 of 14 items passed, 754 s
  PASS  slack        36 of 36 items passed, 755 s
  PASS  coverage     3 of 3 items passed, 781 s
  PASS  macros       19 of 19 items passed, 965 s
  PASS  gatesim      24 of 24 items passed, 977 s
  PASS  power        4 of 4 items passed, 1100 s
  PASS  drc          3 of 3 items passed, 1152 s
  PASS  ir           2 of 2 items passed, 1279 s
  PASS  mutants      2 of 2 items passed, 1298 s
  PASS  routing      6 of 6 items passed, 1331 s
  PASS  rtl          7 of 7 items passed, 1483 s
  PASS  exceptions   3 of 3 items passed, 6308 s
  PASS  clocks       16 of 16 items passed, 6308 s
  PASS  constrained  19 of 19 items passed, 6308 s
  PASS  sdc          21 of 21 items passed, 6311 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS trc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

=====================================  ================  ================
figure                                 signoff_run27     signoff_run29
                                       (release 1.0)     (release 1.1)
=====================================  ================  ================
setup, func at SS                      +9.5 ps           +4.1 ps
hold at FF, at SS                      +11.3, +35.6 ps   +10.5, +26.3 ps
power at the workload                  252.43 mW         251.03 mW
clock network, sequential,             9.06, 21.20,      9.46, 21.16,
combinational                          21.61 mW          19.83 mW
leakage (macros 3.22 mW)               3.66 mW           3.43 mW
static drop VDD, VSS                   2.39%, 2.22%      2.39%, 2.23%
placed cells                           154,739           136,643
cell area                              20,935.7 um2      19,615.1 um2
signal wire                            2,291 mm          2,260 mm
clock latency, skew at the registers   not kept          319.7 ps, 55.3 ps
port register skew                     22.0 ps           25.0 ps
mutants, all and control               28/30, 19/20      28/30, 19/20
coverage, lines and branches           99.7%, 99.0%      99.7%, 99.0%
=====================================  ================  ================

The worst setup path runs from ``req_b_slot[5]`` to
``u_request.tag_name_q[16]``, the same request-to-tag path as in release
1.0. The flow's timing gave it +5.00 ps, the margin that the Vt recovery
keeps, so sign-off reads it 0.9 ps harsher, as the ECO allows for. The worst
hold at FF, 10.45 ps, equals the flow's to the hundredth. The worst drop
stands at the writeback buffer's check macro ``g_check_ram[1]`` as before.

The power of the cells and wires fell from 51.87 to 50.45 mW. By the
census's roles the hold cells went from 2.81 to 1.60 mW, the synthesized
logic from 8.17 to 7.75 mW (mostly leakage, after the Vt recovery), and the
clock tree rose from 9.02 to 9.42 mW with the SRAM feeds. Leakage of the
standard cells fell from 0.44 to 0.21 mW.

The rtl check left 1,227 of 78,315 compare points to random cycles, within
the range of the earlier runs. The same three mutants survive.
