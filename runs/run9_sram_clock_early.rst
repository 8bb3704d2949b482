run9_sram_clock_early: SRAM clocks one level up the tree (taken back)
======================================================================

Run8b's placement, with each SRAM clock fed by a copy of the buffer one level
above its nearest leaf, so that the SRAMs would be clocked early and their
write data would need fewer hold buffers, as the plan allows.

=====================  ==========  ==========
figure (6_final)       run8b       run9
=====================  ==========  ==========
setup WNS (ps)         -1.21       -0.87
hold WNS (ps)          -0.45       -2.09
hold buffers           28,386      28,099
static drop VDD/VSS    4.38/3.78%  5.00/4.20%
=====================  ==========  ==========

Hold buffers hardly fell and the drop grew. A hold path into a check macro at
the fast corner showed why, in run8b already::

  clkbuf_leaf_9__026720_/Y   174.82   (the launching register's leaf)
  clkbuf_7_7__f_clk/Y        169.62
  sram_clock_9/Y             240.39   (+70.77 ps, the copy at the SRAM's pin)
  .../u_check_sram.u_ram/clk 243.14

The copy stood at the SRAM's clock pin, so the leaf's input net ran to it
over a long wire, and the SRAM was clocked 68 ps after the registers that
write it. In run9 the copy's feed came from one level further up and further
away (+94.73 ps), so the SRAM came later still.

The change was taken back. Run10 places the copy beside the leaf instead.
