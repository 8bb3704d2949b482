=======================
Alphecca-TRC releases
=======================

Release 1.1
===========

Release 1.1 keeps the RTL, outline, pins and power grid of release 1.0 and
recovers layout cells and power. The SRAM clock pins now lead the
registers' mean arrival as the specification plans, clock wires are
estimated as they are routed, hold repair keeps a 6 ps margin taken from
the correlation figures, and SLVT cells that the slack does not need go back
to LVT after routing. The layout is run24 (``runs/run24_fast_lead.rst``),
which ``make views`` rebuilt unchanged from a clean checkout of commit
1b8cb84.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Standard cells after layout (89,784 from synthesis)
     - 154,739
     - 136,643
   * - Hold repair cells
     - 38,720
     - 20,660
   * - SRAM clock lead at SS, at FF
     - -111.0 to -3.7 ps, -51.2 to -6.1 ps
     - 26.1 to 55.6 ps, 7.2 to 20.8 ps
   * - SLVT share of standard cells
     - 15.6%
     - 2.0%
   * - Power at the workload, of it cells and wires
     - 252.43 mW, 51.87 mW
     - 251.03 mW, 50.45 mW
   * - Setup at SS, hold at FF (sign-off)
     - +9.5 ps, +11.3 ps
     - +4.1 ps, +10.5 ps
   * - Static drop, VDD and VSS, with TT power, as shares of 0.63 V
     - 2.65%, 2.46%
     - 2.65%, 2.48%

Release 1.0's figures are from run21, signoff_run27 and signoff_run28, and
release 1.1's from run24 and signoff_run29. The views are the same kinds as
release 1.0's below, from run24's layout, and ``make view-timing`` passed on
them at SS and FF: hold in the views is at most 0.21 ps kinder than the
block at SS (0.14 ps at FF), and setup at most 1.67 ps kinder and up to
12.23 ps harsher (``l2_req_ready`` at SS). Every extraction now sets the
platform's cut resistances itself, and the views, SPEFs and mode SDCs came
out byte for byte the same, since the hand-off database already held those
values (``runs/run25_cut_resistance.rst``).

Sign-off of release 1.1
-----------------------

The release run, ``signoff run signoff/trc.toml --release``
(signoff_run32), ran in a clean checkout of commit d2b9cd4 beside the
locked files, after ``make views`` there had rebuilt run24's layout and
every view byte for byte (the GDS but for its header dates). It gave
SIGNOFF PASS: 29 checks passed in 1 hour 32 minutes, lock and record among
them, and frozen, antenna, rebuilt, levels and faults had nothing to judge.
With ``--release`` no pending row can excuse a failure. ``make checks``
passed in the same checkout. Commits after d2b9cd4 change documents and run
records only. Release 1.1 is commit 65219be, at which CI passed.

Sign-off judges power and the static drop at SS, so the drop is a share of
the 0.63 V supply from which the specification takes its 3% limit; the
earlier runs judged it against the typical corner's 0.7 V
(``runs/signoff_run30.rst``).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Target
     - Limit
     - signoff_run32
   * - Setup at SS, mode ``func``, 900 ps
     - not negative
     - +4.1 ps
   * - Hold at FF and SS
     - not negative
     - +10.5 ps, +26.3 ps
   * - Throughput, read latency
     - 16 cycles, 6 cycles
     - 16, 6
   * - Die area
     - at most 76,300 um2
     - 76,260 um2
   * - Static drop at SS, VDD and VSS
     - 3% of 0.63 V (18.9 mV)
     - 2.94% (18.5 mV), 2.73% (17.2 mV)
   * - Power at the workload at SS
     -
     - 243.46 mW
   * - Coverage, lines and branches
     - 90%
     - 99.7%, 99.0%
   * - Mutants, all and control
     - 26 of 30, 14 of 20
     - 28 of 30, 19 of 20

The whole run on the same layout before the release run, signoff_run29,
gave the same timing; its power and drop were taken with TT power. Every
extraction of the flow now sets the platform's cut resistances itself
(``runs/run25_cut_resistance.rst``), which changed no view.

Open items of release 1.1
-------------------------

* The static drop at SS is within 0.4 mV of the limit on VDD, so the block
  leaves the chip 0.06% of the 3% budget on VDD and 0.27% on VSS.
* The hold cells fell by 46.6%, short of the aim of half, after three
  attempts. The shift paths between the trees of different clock gates
  still hold 14,911 of them.
* The Vt recovery leaves many paths near the ECO's 5 ps setup margin (282
  endpoints under 10 ps at SS in the flow, against 7 in release 1.0).
* The SRAM feeds are chosen on the placement's estimate, tap tree nets that
  registers share, and their lead at FF is read from early arrivals
  (*Alphecca-TRC design review*, C1 to C5).
* The open items of release 1.0 below still stand, apart from the SRAM
  clocks, which now lead the registers.

Release 1.0
===========

Release 1.0 hands the tile register cache to chip integration as one hard
block, ``trc``, on ASAP7 with M8 and M9 removed, closed at 900 ps at SS. The
release is the repository at commit a5a1333 (its tag did not reach the
repository). The layout is run21's
hand-off layout, which the committed flow rebuilds from a clean checkout and
the installed tools. The views are built, not committed.

Sign-off
--------

The release run, ``signoff run signoff/trc.toml --release`` (signoff_run27),
gave SIGNOFF PASS: 29 checks passed in 2 hours 4 minutes, and frozen,
antenna, rebuilt, levels and faults had nothing to judge. With ``--release``
no pending row can excuse a failure. It ran in a clean checkout after
``make signoff`` there had rebuilt the layout and views and passed its own
sign-off run (signoff_run26), and after ``make checks`` had passed.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Target
     - Limit
     - signoff_run27
   * - Setup at SS, mode ``func``, 900 ps
     - not negative
     - +9.5 ps
   * - Hold at FF and SS
     - not negative
     - +11.3 ps, +35.6 ps
   * - Throughput, read latency
     - 16 cycles, 6 cycles
     - 16, 6
   * - Die area
     - at most 76,300 um2
     - 76,260 um2
   * - Static drop, VDD and VSS, with TT power
     - 3% of 0.63 V
     - 2.65%, 2.46%
   * - Coverage, lines and branches
     - 90%
     - 99.7%, 99.0%
   * - Mutants, all and control
     - 26 of 30, 14 of 20
     - 28 of 30, 19 of 20

The README's table gives every target, those that the project's own checks
measure included.

What is delivered
-----------------

``make views`` in a clean checkout builds every view into ``build/flow/``.
*Alphecca-TRC integration notes* describes each of them and how the top
must use them.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - View
     - Files
     - Release build
   * - GDS
     - ``trc.gds``
     - Merged with the cells and the 25 SRAM macros, nothing above M7
   * - LEF abstract
     - ``trc.lef``
     - 338.256 by 225.450 um, 3,416 signal pins on M4, M5 and M6, supply
       straps on M7
   * - Liberty
     - ``trc_ss.lib``, ``trc_ff.lib``
     - Cell ``trc`` at SS (0.63 V, 100 C) and FF (0.77 V, 0 C), mode
       ``func``
   * - Netlist
     - ``trc.v``
     - The routed netlist, with scan, clock tree and hold buffers
   * - SPEF
     - ``trc_ss.spef``, ``trc_tt.spef``, ``trc_ff.spef``
     - One extraction with the derived technology's rules, for each corner
       of sign-off
   * - SDC
     - ``trc_func.sdc``, ``trc_shift.sdc``
     - The constraints of each mode as sign-off reads them
   * - DEF
     - ``trc.def``
     - The routed layout
   * - Technology derivation
     - ``flow/tech/derive_platform.py``
     - ``make pnr-platform`` derives the M1 to M7 technology that the block
       and the top must share
   * - SRAM power figures
     - *Alphecca-TRC integration notes*, section "Power"
     - The power of each macro type that the drop analysis took

In signoff_run26 ``make views`` rebuilt every view from a clean checkout in
14 minutes at eight threads. The DEF, LEF, netlist, Liberty, SPEF and SDC
were byte for byte those of run21, and the GDS differed only in the dates
that each write stamps into it. The layout has repeated exactly at eight
threads on this machine. A build elsewhere may place and route differently,
and must then be signed off again. The README lists the tools that the build needs, and
``tools/README.rst`` their versions.

Open items
----------

The README lists the open items and known weak points, and
``signoff/pending`` the project's own rows. In short:

* The layout closes with little room: +9.5 ps of setup at SS in sign-off,
  and +9.9 ps on the result queue's clock gate enable from
  ``eng_res_valid``.
* The synthesized netlist has 89,809 cells against the estimate of about
  80,000, with four banks as the first synthesis set them.
* The die is held at its goal (76,260 um2) with 60.4% starting utilization,
  since the L2 port register was added after the goal was recorded.
* The timer's ``check_setup`` counts the first stages of the two reset
  synchronizers as unconstrained, where sign-off's constrained check passes
  them.
* Three mutants survive sign-off's draw. ``make formal`` proves the
  invariants behind them under stated assumptions.

Known limitations of the views
------------------------------

* No top has read them yet. Whether a top's router reaches every pin
  inside the full-outline obstructions, and whether the merged GDS passes
  the kit's rules in a top, is untried.
* The Liberty views cover mode ``func`` at SS and FF. There is no view at
  TT and none for ``shift``.
* The clock-to-output arcs carry no derate, so the top must apply its 5%
  cell derate to the block as to every other cell, and must leave the
  block's checks underated.
* ``make view-timing`` found the views at most 0.26 ps kinder in hold than
  the block at SS (0.13 ps at FF), and up to 9.37 ps harsher in setup at SS.
  The differences at the ``pclk`` ports, ``l2_req_ready``, ``rsp_hit`` and
  ``req_c_slot[3]`` were not traced to their arcs.
* Every SRAM figure rests on typical-only abstract macro views, so the
  timing through a macro and the SRAM power are estimates.
* Drop and power are static, at TT with the workload's activity. Dynamic
  drop and electromigration were not analysed.
* Each GDS build stamps its own date, so two builds of the same layout
  differ in those bytes alone.
