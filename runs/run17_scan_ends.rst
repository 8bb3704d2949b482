run17_scan_ends: chain ends off the synchronizers, the hand-off layout
======================================================================

Run16's netlist and grid with the scan stitch of commit 7ff2e2e, which keeps
a synchronizer's first stage off a chain end also when the second stage's
reset gate stands between them. In run16, chain 6 ended on
``u_regs.u_reset_seen_sync.first``, and sign-off's crossing check failed it.
Every stage from placement on was run again, since the stitch runs after the
first global placement. This is the hand-off layout.

=======================  ==========================================
figure                   run17
=======================  ==========================================
die / core               338.4 x 225.5 um / 334.0 x 221.1 um
global route overflow    20 after the first route, 0 at the end
router violations        0 (detailed route and ECO)
4_cts setup / hold       -100.70 ps / -83.04 ps (before hold repair)
6_final setup / hold     -35.20 ps / -10.14 ps
7_eco setup / hold       +4.93 ps / +9.77 ps (flow's timing)
cells (no fill or taps)  152,045
SLVT share               15.4%
utilization              67.3% after the ECO
static drop VDD / VSS    4.36% / 2.92% (6_final, our estimate)
floorplan check          135 of 135 items passed
=======================  ==========================================

Chain 6 now ends on a bank flop, and no chain ends on a synchronizer.

The new stitch changed only chain 6's last link, but global placement runs
again after it, and the layout came out less kind than run16's. Setup after
the clock tree read -100.7 ps where run16 had +3.0 ps, and the ECO closed it
with 5 ps in hand. Our drop estimate rose from 3.14% to 4.36% on VDD: the
worst cells, hold buffers of the south row's SRAM inputs, pack into the pin
channel near (125, 18) um, and 1,262 cells read under 0.612 V where run16 had
50. The estimate takes an activity of 0.1 on every net at the slow corner;
sign-off's analysis, with the workload's activity, decides.

The ECO's electrical round
--------------------------

The whole sign-off run on this layout (``runs/signoff_run17.rst``) found one
hold buffer over the capacitance limit and two over the slew limit. The ECO
of commit 2f4dc6d adds a round on the routed extraction that repaired them:
two cells resized, one buffer added, five nets routed again, no router
violation, and the flow's timing unchanged (+4.93 ps setup, +9.77 ps hold).
Its first round gave the same database as before. That result is the
hand-off layout. Sign-off's checks of selected items on it
(``--only electrical,slack,lvs,drc,equiv,structure,routing,crossings``)
gave:

::

  PASS  structure    6 of 6 items passed
  PASS  equiv        6 of 6 items passed
  PASS  crossings    7 of 7 items passed
  PASS  lvs          7 of 7 items passed
  FAIL  electrical   13 of 15 items passed
        fail pending/slew/*: nothing fails under the pending row trc:electrical:slew/*: remove the row
        fail pending/port_buffers: nothing fails under the pending row trc:electrical:port_buffers: remove the row
  PASS  slack        36 of 36 items passed

  PASS  routing      6 of 6 items passed

Every slew, capacitance and port buffer item passed; the two failures are the
pending rows that no longer apply, and both rows are gone. Setup is +7.5 ps
at SS in mode ``func`` and hold +5.7 ps at FF. The DRC of that run had not
ended when this record was written; on run17 before the round it passed.
