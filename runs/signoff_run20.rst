signoff_run20: the whole sign-off run on the hand-off layout, with its record
==============================================================================

``signoff run signoff/trc.toml -j 10 --record`` on the hand-off layout of
run18 (the DEF and GDS of the last ECO round of commit 4323614, built again
from the committed files at commit 9826d8d by ``make views``, whose ECO
rounds ended at +5.7 and +16.0 ps of setup slack and +10.1 ps of hold as
run18's did, and the synthesized netlist of the frozen RTL), with the
configuration, bench and pending list of commit 9826d8d, in both modes
(``func`` and ``shift``) at SS, TT and FF. It started at 14:01 with nothing
else heavy on the machine; a CI run shared it from minute 71 to minute 92,
while only the timing audits were left. The run ended after 3 hours 36
minutes with SIGNOFF FAIL: 24 checks passed, and the four timing audits
(sdc, constrained, exceptions, clocks) were stopped by sign-off's own
time-out before they had judged anything, so they count as failed. It wrote
``runs/signoff.csv`` with 11 figures, the first record of this design.

::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 82 s
  PASS  placement    4 of 4 items passed, 126 s
  PASS  structure    6 of 6 items passed, 138 s
  PASS  design       14 of 14 items passed, 144 s
  PASS  grid         7 of 7 items passed, 190 s
  PASS  equiv        6 of 6 items passed, 656 s
  PASS  crossings    7 of 7 items passed, 669 s
  PASS  lvs          7 of 7 items passed, 939 s
  PASS  bench        16 of 16 items passed, 1314 s
  PASS  coverage     3 of 3 items passed, 1749 s
  PASS  power        4 of 4 items passed, 1855 s
  PASS  parasitics   3 of 3 items passed, 1932 s
  PASS  electrical   13 of 13 items passed, 1932 s
  PASS  slack        36 of 36 items passed, 1941 s
  PASS  corners      11 of 11 items passed, 1942 s
  PASS  macros       19 of 19 items passed, 2152 s
  PASS  rtl          7 of 7 items passed, 2165 s
  PASS  gatesim      24 of 24 items passed, 2170 s
  PASS  ir           2 of 2 items passed, 2271 s
  PASS  drc          3 of 3 items passed, 3122 s
  PASS  routing      6 of 6 items passed, 3199 s
  PASS  mutants      2 of 2 items passed, 3376 s
  ERROR sdc          0 of 1 items passed, 12926 s
  ERROR exceptions   0 of 1 items passed, 12926 s
  ERROR constrained  0 of 1 items passed, 12926 s
  ERROR clocks       0 of 1 items passed, 12926 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       11 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL trc (not signed off): 24 passed; failed: clocks, sdc, constrained, exceptions

Duration. Every check but the timing audits had ended after 56 minutes
(mutants last, at 3,376 s). The audits of the two modes (sdc, constrained,
exceptions, clocks) each run in one thread at SS. They began after about 32
minutes and trace each of the design's 3,416 ports alone, once before and
once after the exceptions are applied. The first census, with its setup,
took between 100 and 112 minutes in each mode. Sign-off stopped both audits
at its time-out of 180 minutes (60 minutes multiplied by the configuration's
``patience = 3``), when the second census had traced 2,396 of the 3,416
ports in ``func`` and 2,476 in ``shift``, at about 5.5 seconds a port in
their last half hour. At that rate the ``func`` audit needs four and a half
hours or more in all. No audit item was judged, so whether the constraints
pass the audits on the routed layout is still open. The sdc, constrained and
exceptions checks passed in ``signoff run --early`` on the placed DEF in CI
at commit 9826d8d (the clocks check needs the built tree and is not part of
that run). The goals check passed on the figures that the other checks gave
(the bench's 16 cycles an operation and read latency of 6).

The worst paths in sign-off's timing reports:

=====  ======  ==========  ==========
mode   corner  setup (ps)  hold (ps)
=====  ======  ==========  ==========
func   SS      +14.1       +23.4
func   TT      +111.6      +17.9
func   FF      +159.1      +4.9
shift  SS      +169.5      +23.4
shift  TT      +384.5      +17.9
shift  FF      +502.7      +4.9
=====  ======  ==========  ==========

In mode ``func`` the worst setup path at SS runs from ``l2_fill_valid`` into
the fill unit (``u_fill.l2_ready_q``). In mode ``shift`` it is the bounded
crossing from the APB request register (``u_apb.apb_req_addr[5]``) to an
error count (``u_regs.uncorrectable_count[13]``), which ``func`` also has at
+169.5 ps. These figures equal signoff_run18's.

The static drop passed (2.39% on VDD, 16.7 mV of 0.7 V; 2.22% on VSS, 15.5
mV; against 3%), with the workload's power, each macro's Liberty power plus
the customer's estimate, and the feed points of ``signoff/trc.feeds.toml``.
DRC ran the kit's deck on 157 of the die's 782 windows and found no marker
in a judged rule; 157,544 markers lie in 11 rules that stock blocks break
too, which sign-off does not judge. LVS traced the GDS's metal and vias to
the cells' pins with no open or short (the kit has no device deck), and the
SRAMs are black boxes taken as their LEF pins. Equivalence of the routed
netlist to the RTL was proved with ``scan_en`` low; the rtl check left 3,606
of 76,773 compare points, the write-data pins of the writeback buffer's
check macros, to 20,000 random cycles. Power and IR drop are estimates,
because the macros' power is only what Liberty and ``power.macro_mw`` state,
and glitch power is left out.

The three mutants that survive are those of the earlier runs: the tag bypass
of ``rtl/trc_request.sv`` (survivor 9), slot 61's spill flag in
``rtl/trc_tags.sv`` (survivor 22) and the transfer term of the back end's
idle in ``rtl/trc_scheduler.sv`` (survivor 93). ``make formal`` proves the
state invariant on which each rests, under the neighbour assumptions that
``formal/README.rst`` states; two of those proofs assume that a lookup that
misses always finds one victim, which is not proved. The mutant check passed
with the three survivors.

An earlier whole run on the same layout, started at commit 5788f72, was
ended by a stop of the machine after about two hours and forty minutes,
while its timing audits were still running; its folder was lost with the
machine, and it is not in the table.

What follows from this run
--------------------------

The four audits are listed in ``signoff/pending`` (keys ``trc:sdc:run``,
``trc:constrained:run``, ``trc:exceptions:run`` and ``trc:clocks:run``) with
the figures above. The configuration's patience is raised from 3 to 6, which
gives each tool six hours, about a third more than the ``func`` audit's
estimate above. The next whole run, which then takes about five hours, is
the first closure step: it judges the audits on this layout, and the pending
rows go once they pass. Nothing in the design or the constraints was changed
for this.
