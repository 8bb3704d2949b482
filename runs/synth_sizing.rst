synth_sizing: cell counts for each value of NUM_BANKS
======================================================

Synthesis at full size, with scan-ready flops and clock gates, from the
synthesis script in ``tools/`` and the constraints of mode ``func``. The
count includes the 25 SRAM macros. The requirements estimate about 80,000
cells, and ``NUM_BANKS`` takes the value whose count lies nearest.

=============  ==========  =========  ===========  ================
RTL            NUM_BANKS   cells      registers    area (um2)
=============  ==========  =========  ===========  ================
before freeze  4           89,497     23,799       42,058
before freeze  2           69,761     18,850       38,864
dc15bae        4           88,352     23,801       41,977
dc15bae        2           69,738     18,852       38,867
=============  ==========  =========  ===========  ================

Four banks lie 8,352 cells from the estimate and two banks 10,262, so
``NUM_BANKS`` stays 4. The count stays above the estimate with the parameter
set, and the function is neither padded nor cut. The run with two banks of
the frozen RTL was made outside the flow's build folder, with the same
script and thread count (8).
