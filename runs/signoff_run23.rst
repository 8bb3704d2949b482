signoff_run23: sign-off of run20's layout without the timing audits
===================================================================

``signoff run signoff/trc.toml -j 6 --only`` with every check of a block but
the four timing audits (sdc, constrained, exceptions, clocks), on the
hand-off layout of run20 (DEF and GDS of the ECO at commit 15488d8 and the
synthesized netlist of the same build), with the configuration and pending
list of commit 15488d8. It ran from 22:50 for 47 minutes beside the audits
of signoff_run22. The four audits were left out so that the layout's other
checks were known within the hour; the whole run signoff_run24 runs them.

::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 64 s
  PASS  placement    4 of 4 items passed, 75 s
  PASS  structure    6 of 6 items passed, 85 s
  PASS  design       14 of 14 items passed, 96 s
  PASS  grid         7 of 7 items passed, 114 s
  PASS  equiv        6 of 6 items passed, 373 s
  PASS  crossings    7 of 7 items passed, 429 s
  PASS  power        4 of 4 items passed, 1282 s
  PASS  bench        16 of 16 items passed, 1366 s
  PASS  macros       19 of 19 items passed, 1403 s
  PASS  rtl          7 of 7 items passed, 1521 s
  PASS  lvs          7 of 7 items passed, 1530 s
  PASS  coverage     3 of 3 items passed, 1563 s
  PASS  electrical   13 of 13 items passed, 1654 s
  PASS  parasitics   3 of 3 items passed, 1657 s
  PASS  slack        36 of 36 items passed, 1662 s
  PASS  corners      14 of 14 items passed, 1662 s
  PASS  ir           2 of 2 items passed, 1698 s
  PASS  gatesim      24 of 24 items passed, 1978 s
  PASS  routing      6 of 6 items passed, 2384 s
  PASS  drc          3 of 3 items passed, 2699 s
  PASS  mutants      2 of 2 items passed, 2827 s
  FAIL  goals        2 of 3 items passed, 0 s
  SIGNOFF FAIL trc (not signed off): 23 passed; failed: goals; not applicable:
  antenna; not run: frozen, clocks, sdc, constrained, exceptions, rebuilt,
  levels, faults, record

The goal that failed is ``die_area_um2``: 76,754 um2 against at most 76,300.
The goal holds the outline of the RTL at its freeze; the L2 port register
that followed added about 1,450 cells, and the floorplan sizes the core at
the required 60% starting utilization. The miss was added to
``signoff/pending`` after this run (commit 0474d4c).

Figures
-------

==============================  ===========================================
figure                          signoff_run23
==============================  ===========================================
setup, ``func``, SS / TT / FF   +5.0 / +136.4 / +184.1 ps
hold, ``func``, SS / TT / FF    +26.4 / +16.9 / +5.2 ps
setup, ``shift``, SS            +174.5 ps
worst setup path                ``g_bank[3].u_bank.fill_low_data[152]`` to
                                the check macro's ``wd_in[18]`` of bank 3
worst hold path                 ``g_bank[3].u_bank.fill_low_data[239]`` to
                                the check macro's ``wd_in[28]`` of bank 3
wire capacitance                477.8 pF, with the derived rules at every
                                corner
static drop                     VDD 2.38% (16.7 mV), VSS 2.21% (15.5 mV), at
                                the writeback buffer's check macro 1
power at the workload           252.5 mW, 200.4 mW of it in the macros
cells after layout              154,419; cell area 20,817 um2
wire length                     2.42 m, 1,916,330 vias, 0 router violations
coverage                        lines 1,160 of 1,164, branches 413 of 417
mutants                         28 of 30, 19 of 20 in control logic
equivalence (rtl)               1,238 of 78,315 compare points rest on
                                20,000 random cycles
==============================  ===========================================

Against signoff_run22 on run19's layout, setup at SS is the same (+5.0 ps)
and hold at FF 0.7 ps lower (+5.2 against +5.9 ps). The paths from the three
ports that drive clock gate enables or the L2 handshake moved with the new
port buffers: ``eng_res_valid`` from 54.4 to 36.0 ps, ``l2_spill_ready``
from 26.5 to 33.1 ps, ``l2_fill_valid`` from 70.0 to 52.6 ps at SS.

Not run: the four timing audits, and the checks that need a whole run
(record) or have nothing listed (frozen, rebuilt, levels, faults).
