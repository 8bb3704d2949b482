run1_outline: first full-size run to global route
====================================================

The first full-size netlist (87,902 cells, 23,794 registers, 41,967 um2 with
the macros) went through floorplan, placement, clock tree and global route
with 8 threads. Detailed routing was not started.

Findings
--------

The outline script sized the core from the netlist as synthesized, with plain
flops. The scan swap right after the floorplan made every flop larger
(DFFHQNx1 at 0.29 um2 becomes SDFHx1 at 0.36 um2), so the placement started
above the 60% that the requirements set::

  Outline: cells 13958 um2, macros 28656 um2, core 326.376 x 217.620 um (806 rows), 60.0% utilization
  Design area 44350 um^2 62% utilization.      (after the scan swap)
  Design area 44774 um^2 63% utilization.      (after the taps)

Global routing left overflow against the adjusted capacity, mostly
horizontal, on M6, M4 and M2::

  M2    1014352    376325    37.10%    2 /  0 / 4034
  M4    1144383    590239    51.58%    3 /  0 / 5561
  M6    1225548    780113    63.65%    3 /  0 / 10146
  Total 7792728   3676245    47.18%    8 /  5 / 20451

The clock tree had 1,312 buffers, latency 300.5 to 324.3 ps and 23.8 ps of
skew at the registers.

Fix
---

The outline now counts each flop at the size of its scan twin, so the core
is sized for the design that placement actually starts from (run2).

=====================  ===========  ===========
figure                 run1         run2
=====================  ===========  ===========
core (um)              326.4x217.6  333.0x221.9
utilization at start   63%          61%
global route overflow  15,730       15,110
=====================  ===========  ===========

Not checked: the timing figures of this run are the repair's own estimates
on global routes; nothing was extracted.
