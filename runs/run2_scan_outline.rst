run2_scan_outline: the east-west cut over the banks (DR7)
==========================================================

Same netlist as run1, with the outline sized for scan flops: core 332.964 by
221.940 um, 60% after the scan swap and 61% with the taps. The run went to
global route.

Congestion
----------

Global routing ended with 15,110 tracks of overflow against the adjusted
capacity (every layer at the kit's 25% reduction), and none against the raw
tracks::

  M2    1092262    367455    33.64%    3 /  0 / 3455
  M4    1222505    593553    48.55%    3 /  0 / 5133
  M6    1275473    743349    58.28%    3 /  0 / 7418
  Total 8213118   3528065    42.96%    9 /  5 / 16642

Of the congestion report's overflow, 15,676 tracks were horizontal and 710
vertical. It sat in the middle channel from x = 130 um to the east region,
worst at the mouths of bank 3's pin channels near (210, 80) um, while the M6
tracks over the north macro row stayed almost unused.

The cut report (``make pnr-cuts``, flow/scripts/cut_usage.py) counts the nets
whose global routes cross a vertical line, against the free tracks on that
line (M2 and M4 only outside the macros, M6 less the straps):

=========  ==========  ==========  ==========  ===========
cut x      M2          M4          M6          all
=========  ==========  ==========  ==========  ===========
93 um      359/1517    566/1213    1486/3301   2411 (40%)
163 um     846/1517    938/1213    1891/3301   3675 (61%)
219 um     916/1517    902/1213    2106/3301   3924 (65%)
263 um     917/1517    986/1213    1807/3301   3710 (61%)
=========  ==========  ==========  ==========  ===========

The cut over bank 1 (x = 219 um) carries about 3,900 nets, more than the
plan's 2,660 bus tracks because the local wiring of the bank logic in the
channel crosses it too. It uses 65% of the tracks, so the cut as a whole
fits, as DR7 expected. The overflow is local: M6 filled up in the channel
first, and the router's 25% reduction on M6 and M7 left no room to move the
buses over the macro rows.

Fix
---

M6 and M7 carry no cell pins, and their straps already come off their
capacity, so global routing now keeps 90% of their tracks, M5 85%, and M2 to
M4 stay at 75% (flow/scripts/pre_global_route.tcl). Run3 routes this same
placement with that change.

Timing at global route, as the repair estimated it: setup -1.8 ps (TNS
-1.8 ps), hold -7.1 ps into SRAM write data. Not extracted.
