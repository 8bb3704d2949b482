rcx_trimmed_stack: extraction rules on the trimmed stack
=========================================================

Sign-off and the ECO's extraction take the derived technology's rules
(``build/platform/asap7/rcx_patterns.rules``, metals 1 to 7) at every corner.
Before commit 7fba8c8 sign-off read the kit's rules for the full stack against
the trimmed technology LEF. This run measures what that choice is worth on
run19's hand-off layout and finds why the two rule files disagree.

The layout is run19's ``build/flow/trc.def`` (written after the ECO, SHA-256
81a6e7f8...), built from commit 46e6c17 with the clock gate move before the
tree and the ECO's electrical repair, which were not yet committed at the
time. The extractor in OpenROAD read it three times with the method of
``flow/scripts/extract.tcl``: the derived technology LEF with the derived
rules, the same LEF with the kit's rules, and, as a control, the kit's own
full LEF with the kit's rules. Each run took 1 minute 40 seconds at four
threads.

Result
------

Net capacitances are summed over the 161,539 signal nets, so every coupling
capacitance counts once in each of its two nets, as in the SPEF's net totals.

=========================  ==============  ==============  =======
figure on run19            kit's rules     derived rules   change
=========================  ==============  ==============  =======
wire C, all nets           457.44 pF       476.33 pF       +4.1%
of which to ground         152.59 pF       178.98 pF       +17.3%
of which coupling          304.85 pF       297.35 pF       -2.5%
net6273, C                 18.02 fF        18.75 fF        +4.1%
``req_c_row[0]``, C        23.56 fF        24.03 fF        +2.0%
``_024669_``, C            84.62 fF        84.68 fF        +0.1%
=========================  ==============  ==============  =======

The kit's rules read 4.0% less than the derived ones, close to the 4.2% that
commit 7fba8c8 gives for run18. Resistance is the same with both files,
because it comes from the width tables and the cut resistances, which do not
depend on neighbours.

The three nets were found from the length of their wires by layer in the
DEF, among the longest M4 nets inside the middle channel, the ports on M6
and the nets with most M7:

* net6273 carries bit 64 of the spill bus from ``u_port_chain`` to the
  writeback buffer. It runs 83 um on M4 along the middle channel (y 126.5 um)
  between x 141 and 223 um, across the line at x 180 um between the western
  banks (0 and 2) and the eastern ones (1 and 3).
* ``req_c_row[0]`` is a west port on M6, with 93 um of M6 out of 126 um.
* ``_024669_`` takes read data bit 97 of bank 0's third data macro to bit
  353 of the bank's ``raw_data`` register, 271 um on M7 and 164 um on M6 out
  of 455 um.

Capacitance and resistance by layer (vias are listed by the two layers they
join, and each segment carries the capacitance of its end node):

================  ========  ========  ==========  ==========  ===============
net               layer     C, kit    C, derived  share of C  R, both (share)
================  ========  ========  ==========  ==========  ===============
net6273           M4        17.52 fF  18.15 fF    97%         1,527 ohm (78%)
                  M2, vias  0.51 fF   0.60 fF     3%          433 ohm (22%)
                  all       18.02 fF  18.75 fF                1,960 ohm
``req_c_row[0]``  M4        2.81 fF   2.83 fF     12%         250 ohm (11%)
                  M5        2.26 fF   2.49 fF     10%         311 ohm (14%)
                  M6        15.93 fF  16.14 fF    67%         1,087 ohm (48%)
                  M7        0.19 fF   0.19 fF     1%          43 ohm (2%)
                  vias      2.37 fF   2.38 fF     10%         561 ohm (25%)
                  all       23.56 fF  24.03 fF                2,252 ohm
``_024669_``      M4, M5    3.19 fF   3.32 fF     4%          351 ohm (5%)
                  M6        26.27 fF  26.20 fF    31%         1,365 ohm (19%)
                  M7        37.99 fF  37.98 fF    45%         3,311 ohm (46%)
                  vias      17.18 fF  17.18 fF    20%         2,114 ohm (30%)
                  all       84.62 fF  84.68 fF                7,141 ohm
================  ========  ========  ==========  ==========  ===============

Over the whole block the difference sits on M3 to M5 and is gone by M6:

==========  ===========  =============  =======
layer       kit's rules  derived rules  change
==========  ===========  =============  =======
M2          45.55 pF     46.15 pF       +1.3%
M3          59.00 pF     69.40 pF       +17.6%
M4          65.29 pF     67.84 pF       +3.9%
M5          92.02 pF     95.22 pF       +3.5%
M6          100.23 pF    100.36 pF      +0.1%
M7          53.98 pF     53.97 pF       0.0%
vias        41.38 pF     43.39 pF       +4.9%
==========  ===========  =============  =======

Cause
-----

For each metal the rules hold an OVER table for every metal below, an UNDER
and a DIAGUNDER table for every metal above, and an OVERUNDER table for every
pair of a metal below and a metal above. The extractor reads as many tables
for each metal as the layer count gives, in the file's order, and stores each
OVERUNDER table at position (L - m - 1)(u - 1) + (o - m - 1) for a wire on
metal m with metal u below and metal o above. L is the rules' layer count plus
one (11 for the kit's ``LayerCount 10``, 8 for the derived ``LayerCount 7``).
When it extracts, it takes L from the smaller of the technology's routing
layer count plus one and the rules' count, so 8 with the trimmed LEF. With the
kit's rules the two positions agree only for u = 1. A wire with crossing metal
above it and anything but M1 below then reads a table for a lower metal below
and a much higher metal above:

=========  ==================  =========================  =======================
wire       metal below, above  derived rules read         kit's rules read
=========  ==================  =========================  =======================
M2         M1, M3              Metal 2 OVER 1 UNDER 3     Metal 2 OVER 1 UNDER 3
M3         M2, M4              Metal 3 OVER 2 UNDER 4     Metal 3 OVER 1 UNDER 8
M4         M3, M5              Metal 4 OVER 3 UNDER 5     Metal 4 OVER 2 UNDER 5
M5         M4, M6              Metal 5 OVER 4 UNDER 6     Metal 5 OVER 2 UNDER 7
M6         M5, M7              Metal 6 OVER 5 UNDER 7     Metal 6 OVER 2 UNDER 7
M3         M2, M6              Metal 3 OVER 2 UNDER 6     Metal 3 OVER 1 UNDER 10 (empty)
M7         M6, none            Metal 7 OVER 6             Metal 7 OVER 6
=========  ==================  =========================  =======================

The OVER, UNDER and DIAGUNDER positions do not depend on the layer count, so
M7 wires and wires with nothing above read the same tables with both files.
The far conductors of the wrong tables give less capacitance to ground and
more to the neighbours on the same layer. For a minimum M3 wire at 0.036 um
spacing the kit's file gives::

  Metal 3 OVER 2 UNDER 4   coupling 3.79e-05  fringe 4.29e-05
  Metal 3 OVER 1 UNDER 8   coupling 5.50e-05  fringe 2.38e-05

That is the pattern of the block totals above: ground 17% up, coupling 2.5%
down with the derived rules. M3 gains most and M6 least. We take it that
most M3 wire has crossing M2 below and M4 above, and that little M6 wire has
both M5 below and M7 above, but these shares were not measured.

The difference is therefore neither physical nor an error of the trimming. The
derived file holds 133 of the kit's 320 tables, each identical to the kit's
and in the kit's order, with the layer count set to 7. The control run, the
kit's rules read against the kit's full LEF, gave 476.41 pF against 476.33 pF
with the derived rules. The two agree on every net without M7 wire, and 11,734
nets with M7 wire differ, from -0.8% to +5.1% (235 of them by more than 1%).
Seventy single wires, each between layers of crossing lines drawn outside the
repository (M2 to M6, each metal below and above), read exactly the same
capacitance with the derived rules and with the kit's rules on the full LEF.
With the kit's rules on the trimmed LEF they differed in exactly the eight
cases where crossing lines lay above the wire and below it on a metal other
than M1. An M3 wire between M2 and M6 read 0 fF there, from the empty
``Metal 3 OVER 1 UNDER 10`` table.

Checks of the derivation
------------------------

``flow/tech/derive_platform.py`` was run on copies of the kit's rules, each
with one fault. The script of commit f6ae363 read them from copies of the
whole kit made outside the repository, and the present script reads them
through its ``--rcx-rules`` option:

==================================  =============================  ===============================
kit's rules file                    script of f6ae363              present script
==================================  =============================  ===============================
without its ``LayerCount`` line     exit 1, ``the extraction       exit 1, the same message
                                    rules have no single
                                    LayerCount line``
without the Metal 7 tables          exit 1, ``rcx_patterns.rules   exit 1, the same message and
                                    lacks metal 7``                one line for each of the 18
                                                                   missing headings
without ``Metal 4 OVER 3 UNDER 5``  exit 0, and the extractor      exit 1, ``rcx_patterns.rules
                                    then crashed (segmentation     lacks the table Metal 4 OVER 3
                                    fault) on the derived rules    UNDER 5``
that table after the next one       not run                        exit 1, ``rcx_patterns.rules
                                                                   has Metal 4 OVER 3 UNDER 6 out
                                                                   of the kit's order``
that table twice                    not run                        exit 1, ``... has Metal 4 OVER
                                                                   3 UNDER 5 out of the kit's
                                                                   order``
unchanged                           exit 0, rules identical to     exit 0, rules identical to
                                    ``build/platform/asap7``       ``build/platform/asap7``
==================================  =============================  ===============================

The script of f6ae363 counted the layers and looked for each metal's RESOVER
heading, but not for every table, so a kit with one table missing was caught
only by the extractor's crash. The script now builds the list of tables that
metals 1 to 7 need from the layer numbers alone: for each metal a RESOVER and
an OVER table for the substrate and every metal below, an UNDER and a
DIAGUNDER table for every metal above, and an OVERUNDER table for every pair
of a metal below and a metal above. With their group headings that gives the
166 headings of the derived file (133 tables), in the kit's order. The
derivation stops when the derived rules lack one of them, hold another, or
hold them in another order. The unchanged run was ``make pnr-platform`` into
a scratch build folder, and its rules file is byte for byte the one in
``build/platform/asap7``.

``make check-cases-derive`` shows the fault on every run of the checks. It
writes the kit's rules without ``Metal 4 OVER 3 UNDER 5`` into the build
folder, derives a platform from them into the same folder, and passes only
when the derivation fails and names that table::

  derive_platform: rcx_patterns.rules lacks the table Metal 4 OVER 3 UNDER 5

Commands
--------

From the checkout, with the DEF, the technology LEF and the rules changed
between runs::

  export TECH_LEF=build/platform/asap7/lef/asap7_tech_1x_201209.lef
  export SC_LEF=build/platform/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef
  export ADDITIONAL_LEFS="build/platform/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    build/platform/asap7/lef/fakeram_256x128.lef build/platform/asap7/lef/fakeram_256x64.lef \
    build/platform/asap7/lef/fakeram7_64x256.lef build/platform/asap7/lef/fakeram7_64x28.lef"
  export EXTRACT_DEF=build/flow/trc.def EXTRACT_SPEF=/tmp/trc_derived.spef
  export RCX_RULES=build/platform/asap7/rcx_patterns.rules
  export PARASITIC_NETS='net6273 req_c_row\[0\] _024669_'
  openroad -no_splash -no_init -threads 4 -exit flow/scripts/parasitics_by_layer.tcl

and again with ``RCX_RULES=$FLOW_HOME/platforms/asap7/rcx_patterns.rules``.
``flow/scripts/parasitics_by_layer.tcl`` runs the flow's extraction script
and prints the block's ground and coupling totals, then each named net by
layer. For the control run ``TECH_LEF`` was the kit's full LEF, and the DEF
was a copy whose non-default rule ``CTS_NDR_0`` also names M8 and M9,
because the DEF reader stops on a rule without them when the LEF has those
layers. The block totals by layer came from a loop over every net's segments
in the same session, which is not kept.

Not checked
-----------

* Timing was not run on either extraction. The ECO script's figures for the
  router's own extraction against this one, and for the flow's timing
  against sign-off's, were not measured here.
* Nothing was compared with a field solver. The derived rules are shown to
  equal the kit's on the full LEF, not to be right in themselves.
* The spread on nets with M7 wire between the derived rules and the kit's
  rules on the full LEF (0.02% of the block total) was not traced to its
  cause in the extractor. Single M7 wires beside M7 lines, M7 straps and
  crossing M5 or M6 lines read the same with both.
* The derivation checks the name and place of every table, not what the
  table holds. A table with a damaged distance list would still pass.
* The rules file holds one model (``DensityModel 0``), which the three
  corners of sign-off all name. Only that model was extracted here.
