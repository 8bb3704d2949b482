run25_cut_resistance: every extraction with the platform's cut resistances
==========================================================================

Neither the kit's technology LEF nor the derived one gives the cut layers a
resistance. Sign-off sets the platform's via values before each of its
extractions and drop analyses, and so did the ECO's extraction
(``flow/scripts/extract.tcl``). The hand-off extractions,
``flow/scripts/spef.tcl`` (``trc_ss.spef``, ``trc_tt.spef``,
``trc_ff.spef``, which the Liberty views, the mode SDCs and view-timing's
block side read) and ``flow/scripts/hand_off.tcl`` (``trc.spef``), set
none, nor did the final report's extraction or the flow's drop analysis
(``flow/scripts/ir_drop.tcl``).

Change
------

Commit 1fccac2 puts the values in one file, ``flow/scripts/cut_resistance.tcl``
(V1 to V3 17.2 ohm, V4 and V5 11.8 ohm, V6 8.2 ohm for one cut), which sets
them on every cut layer between two routing layers and stops with an error
on a cut layer that has no value. Every extraction and both drop analyses of
the flow source it; the final report takes it as its pre-report hook.
Commit 450472d adds the file, and the hand-off script, to the stamps of the
ECO, hand-off and corner SPEF stages.

Rebuild
-------

On the layout of run24, rebuilt by ``make views`` at commit 5af4144 with the
same figures (136,643 standard cells, +5.00 ps setup and +10.45 ps hold in
the flow's timing), ``make eco`` and then ``make def gds lef liberty netlist
spef sdc pnr-picture`` and ``make view-timing`` ran again with the change:

* The final stage, the ECO and the Vt recovery ran again, and ``7_vt.odb``
  came out with the same SHA-256 digest as before.
* ``trc.def``, ``trc.v``, ``trc.spef``, the three corner SPEFs, ``trc.lef``,
  ``trc_ss.lib``, ``trc_ff.lib``, ``trc_func.sdc``, ``trc_shift.sdc`` and all
  four tables of ``make view-timing`` (``block_ss``, ``block_ff``,
  ``compare_ss``, ``compare_ff``) are byte for byte the files of the build
  before the change (``cmp``). ``make view-timing`` passed at SS and FF.

The cause: the flow sources the platform's RC settings at every stage, and
their ``set_layer_rc -via`` lines write the same values into the database's
technology. Every database from ``1_synth.odb`` on holds V1 at 17.2 ohm and
V6 at 8.2 ohm (read back in laypnr), and the hand-off extractions read the
hand-off database, so the delivered SPEFs, Liberty views and mode SDCs
already carried the vias. The explicit setting makes that independent of
the databases' history; no view and no figure of release 1.1 changed.

Size of the via term
--------------------

To measure what the vias add to the views, a probe outside the flow
extracted the hand-off database with every cut layer at 0.001 ohm, built
both Liberty views from that extraction with ``flow/scripts/views.tcl``, and
ran both sides of ``flow/scripts/view_timing.tcl`` on it at SS and FF. The
probe's extraction (laypnr, reading ``trc.odb``) was::

  foreach name {V1 V2 V3 V4 V5 V6} {
    [[ord::get_db_tech] findLayer $name] setResistance 0.001
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file build/platform/asap7/rcx_patterns.rules

A first probe set the cuts to 0 ohm. The extractor does not treat that as no
resistance: the first 3,000 nets of its SPEF carried 1.06 to 1.60 times the
resistance of the delivered SPEF (1.33 on average). At 0.001 ohm they
carried 0.03 to 0.91 times it (0.46 on average), so the vias are about half
the resistance of a typical net.

``runs/run25_cut_resistance_views.tsv`` (written by
``scripts/view_change.py`` from the two builds' tables) gives every port at
SS and FF: the block's and the view's figure in the probe (``nocut``) and in
the delivered views (``delivered``, the same before and after the change).
By interface, the vias change the view's figures by (delivered minus
probe, ps; setup and hold asked at an input, latest and earliest clock to
output):

===========  ============  =====  ==================  ==================
interface    check         ports  SS change (ps)      FF change (ps)
===========  ============  =====  ==================  ==================
``apb_``     setup            47    -1.73 to   +4.90    -1.87 to   +5.08
``apb_``     hold             47    -3.11 to   +2.63    -3.26 to   +2.95
``apb_``     latest out       34    +3.95 to   +7.01    +3.87 to   +7.06
``apb_``     earliest out     34    +3.21 to   +5.50    +3.21 to   +5.63
``dsp_``     setup            18    -8.28 to   -6.72    -8.38 to   -7.19
``dsp_``     hold             18    +8.68 to  +10.24    +8.88 to  +10.12
``dsp_``     latest out        8   +10.89 to  +16.93   +10.68 to  +17.14
``dsp_``     earliest out      8    +8.87 to  +10.81    +8.72 to  +11.61
``eng_``     setup           514    -8.79 to  +18.53    -8.95 to  +20.06
``eng_``     hold            514   -11.22 to  +10.84   -13.35 to  +10.81
``eng_``     latest out     1555    +8.64 to  +69.43    +8.95 to  +73.86
``eng_``     earliest out   1555    +7.28 to  +64.29    +7.14 to  +66.18
``l2_``      setup           516   -10.37 to  +11.08    -9.72 to  +16.66
``l2_``      hold            516    -3.77 to  +12.44    -9.67 to  +11.71
``l2_``      latest out      601   +10.28 to  +21.27   +10.34 to  +21.83
``l2_``      earliest out    601    +8.45 to  +18.44    +8.48 to  +19.21
``req_``     setup            81    -8.56 to   +2.33    -8.72 to   +2.82
``req_``     hold             81    -1.37 to  +10.59    -0.14 to  +10.50
``req_``     latest out        1   +16.84              +17.16
``req_``     earliest out      1   +11.63              +12.46
``rsp_``     latest out        2   +12.86 to  +17.05   +12.93 to  +17.31
``rsp_``     earliest out      2    +8.69 to  +10.18    +8.90 to  +10.27
``scan_``    setup            18    -8.85 to   +1.21    -8.35 to  +12.09
``scan_``    hold             18    +2.99 to  +10.56    +2.39 to   +9.89
``scan_``    latest out       17    +7.35 to  +17.43    +8.85 to  +19.26
``scan_``    earliest out     17    +6.89 to  +15.86    +7.97 to  +15.74
===========  ============  =====  ==================  ==================

The vias delay the clock tree as well as the data, so an output's arrival
moves later by 4 to 74 ps, and an input's setup or hold moves either way by
up to 20 ps as its data path and its register's clock move apart. Views
extracted without them, set against the block timed on the delivered
extraction, would
have been kinder to the top by more than view-timing's 5 ps tolerance at
2,184 of the 2,218 outputs' latest arrival (up to 69.3 ps at SS and 73.9 ps
at FF), at 888 inputs' hold at SS and 869 at FF (up to 12.5 ps), and at 30
inputs' setup at SS and 61 at FF (up to 19.9 ps); the earliest outputs would
only have been harsher. The delivered views never were. In the probe, views
and block agreed as closely as in the delivered build (view-timing passed at
SS and FF), which is why view-timing alone, reading one SPEF for both sides,
could not have seen the term.

Not done: the flow's own drop analysis (``make pnr-ir``) was not run again,
since the stage databases that it reads already held the same values.
