run10_sram_clock_copy: the SRAM clock copy beside its leaf
===========================================================

Run8b's placement, with each SRAM clock fed by a copy of its nearest leaf
buffer placed beside that leaf, so that the copy drives the wire to the SRAM.

=====================  ==========  ==========
figure (6_final)       run8b       run10
=====================  ==========  ==========
global route overflow  6           7
router violations      0           0
setup WNS (ps)         -1.21       +1.49
hold WNS (ps)          -0.45       -2.39
hold TNS (ps)          -0.45       -12.26
hold buffers           28,386      22,590
cells                  143,893     139,303
SLVT share             14.4%       20.6%
area (um2)             48,920      48,474
static drop VDD/VSS    4.38/3.78%  4.84/3.83%
=====================  ==========  ==========

A fifth of the hold buffers went, since the SRAMs are no longer clocked after
the registers that write them. The hold misses left (scan inputs of the
engine port and one SRAM write-data pin, -2.4 ps at most) are for the ECO
stage. The static drop did not follow: it is set by the cells packed into the
pin channels beside the check macros at the north edge, not by the hold
buffers alone (see run10_ir.rst).
