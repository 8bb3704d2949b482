signoff_run30: static drop judged against the SS supply, 0.63 V
================================================================

The specification sets the static drop limit at 3% per rail, 18.9 mV of the
SS supply of 0.63 V (*Alphecca-TRC specification*, section "Power grid and
derived technology"). The sign-off configuration named no power corner, so
sign-off's drop check took the typical corner's Liberty and its supply,
0.7 V, and passed any drop up to 21.0 mV. Commit af38288 sets
``power.corner = "SS"``: the cells draw their power at SS and both rails
are judged against 0.63 V. In this run the check's script set the supply
to 0.63 V and the platform's via values before the solve.

``signoff run signoff/trc.toml --only power,ir`` ran on the release 1.1
layout (run24, rebuilt unchanged by ``make views`` at commit 5af4144) in 14
minutes; being partial, its verdict is SIGNOFF PARTIAL::

  PASS  power        4 of 4 items passed, 605 s
  PASS  ir           2 of 2 items passed, 845 s
        pass drop/VDD: 2.9387 % (at most 3), 18.5 mV at u_writeback.g_check_ram[1].u_sram.u_ram (29.475, 106.32)
        pass drop/VSS: 2.7308 % (at most 3), 17.2 mV at u_writeback.g_check_ram[1].u_sram.u_ram (29.475, 105.936)
  figures: power_mw=243.46

=====================================  ==================  ==================
figure                                 signoff_run29       signoff_run30
                                       (TT power, 0.7 V)   (SS power, 0.63 V)
=====================================  ==================  ==================
power at the workload                  251.03 mW           243.46 mW
of it macros (Liberty and estimate)    200.58 mW           200.58 mW
of it cells and wires                  50.45 mW            42.88 mW
drop VDD                               16.7 mV, 2.39%      18.5 mV, 2.94%
drop VSS                               15.6 mV, 2.23%      17.2 mV, 2.73%
drop VDD, VSS as shares of 0.63 V      2.65%, 2.48%        2.94%, 2.73%
chip's share left of 3%, VDD, VSS      0.35%, 0.52%        0.06%, 0.27%
=====================================  ==================  ==================

The macros draw the same power at both corners, because their Liberty is
typical-only and the limits' estimate is added to it; at the lower supply
that power is about 11% more current. The cells draw less at SS, but they
are a fifth of the total, so the drop in mV rose by about a tenth. The worst
point of both rails is still the writeback buffer's stacked check macros.
Both rails pass, with 0.4 mV to spare on VDD.

The figures as shares of 0.63 V in the signoff_run29 column are that run's
drops in mV divided by 0.63 V. Release 1.0's signoff_run27 read 2.39% on
VDD and 2.22% on VSS of 0.7 V with TT power, 16.7 mV and 15.5 mV, which are
2.65% and 2.46% of 0.63 V.
