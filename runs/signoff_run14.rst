signoff_run14: sign-off on the hand-off layout
==============================================

``signoff run`` on run14's layout (the DEF and GDS of run14_hand_off, the
synthesized netlist of the current RTL) with the configuration of this
commit, on 5 cores. The results below are those that had ended when this
record was written. Figures of the checks that had not ended are not given.

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 95 s
  PASS  placement    4 of 4 items passed, 132 s
  PASS  structure    6 of 6 items passed, 133 s
  PASS  design       14 of 14 items passed, 140 s
  PASS  grid         7 of 7 items passed, 207 s
  PASS  equiv        6 of 6 items passed, 338 s
  PASS  crossings    7 of 7 items passed, 408 s
  PASS  lvs          7 of 7 items passed, 1385 s
  PASS  coverage     3 of 3 items passed, 2014 s
  FAIL  electrical   10 of 13 items passed, 2348 s
        fail slew/func/SS: 10 pins over; worst hold254816/Y 0.4266 ns (at most 0.32)
        fail slew/shift/SS: 10 pins over; worst hold254816/Y 0.4266 ns (at most 0.32)
        fail port_buffers: 1 ports meet logic with no buffer or pad between: l2_spill_ready
  PASS  parasitics   3 of 3 items passed, 2353 s
  PASS  slack        36 of 36 items passed, 2360 s
  PASS  corners      11 of 11 items passed, 2360 s
  PASS  macros       19 of 19 items passed, 2546 s
  PASS  bench        16 of 16 items passed, 3069 s

The worst paths in sign-off's timing reports:

=====  ======  =============  ============
mode   corner  setup (ps)     hold (ps)
=====  ======  =============  ============
func   SS      +10.1          +20.7
func   TT      +128.2         +16.8
func   FF      +144.9         +7.7
shift  SS      +222.9         +20.7
shift  FF      +536.8         +7.7
=====  ======  =============  ============

The worst setup path runs from the APB side's held address into the core's
BASE register, bounded by the 900 ps crossing limit. The SRAM paths are
estimates, because the macros have typical timing views only (10% derate).

The slew misses are on hold buffers that the ECO put on long nets, and
``l2_spill_ready`` lost its port buffer in the ECO's repair. Both need a
further ECO round, which was not run. The earlier whole run on run8b's layout
had shown three such ports (``eng_res_valid``, ``l2_fill_data[135]``,
``l2_fill_valid``), which the later runs buffered.

Not ended when this was written: rtl, power, ir, routing, drc, clocks, sdc,
constrained, exceptions, gatesim, mutants, goals and record. The same checks
sdc, constrained and exceptions passed in ``signoff run --early`` on run14's
placed DEF, and mutants (28 of 30 over all modules, 19 of 20 in control
logic) in the CI run of commit 05f1dcb, which has the same RTL and bench.
