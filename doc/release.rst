==========================
Alphecca-TRC release 1.0
==========================

Release 1.0 hands the tile register cache to chip integration as one hard
block, ``trc``, on ASAP7 with M8 and M9 removed, closed at 900 ps at SS. The
release is the repository at the commit tagged ``v1.0``. The layout is run21's
hand-off layout, which the committed flow rebuilds from a clean checkout and
the installed tools. The views are built, not committed.

Sign-off
========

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
   * - Static drop, VDD and VSS
     - 3%
     - 2.39%, 2.22%
   * - Coverage, lines and branches
     - 90%
     - 99.7%, 99.0%
   * - Mutants, all and control
     - 26 of 30, 14 of 20
     - 28 of 30, 19 of 20

The README's table gives every target, those that the project's own checks
measure included.

What is delivered
=================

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
==========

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
==============================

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
