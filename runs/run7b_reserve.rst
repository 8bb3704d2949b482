run7b_reserve: a smaller routing reserve, on a new netlist
===========================================================

A new netlist had landed (89,497 cells, 23,799 registers, 42,058 um2 with the
macros; synthesis reports -327 ps with ideal clocks), so this run went through
every stage again with run7's floorplan and placement settings. Global
routing now keeps 22% of M2 to M4 in reserve for the cells' pin access, in
place of the kit's 25%, and 10% of M5 as of M6 and M7.

Result
------

==================  =======  =======
figure              run7     run7b
==================  =======  =======
overflow M2         40       3
overflow M3         15       9
overflow M4         35       3
overflow M5         39       7
overflow M6         64       19
overflow M7         31       11
overflow, total     191      51
setup WNS (ps)      +5.9     +2.2
hold WNS (ps)       +0.6     -5.8
cells               140,930  145,115
SLVT share          13.9%    16.5%
area (um2)          48,749   49,093
==================  =======  =======

Setup before the repair at global route started from -62.7 ps at a clock
gate enable of the result queue (u_engine_port.g_entry[4].u_gate.u_icg/ENA)
and closed. Hold stays 5.8 ps short at one SRAM write-data pin
(g_bank[0].u_bank.g_deep[0].u_check_sram.u_ram/wd_in[29]).

Most of what is left sits at the west edge of the east region, x = 304 to
337 um, beside the corner of the south macro row (y = 34 to 93 um). The east
region had lost 3 um to the wider spill strip and is 29.4 um wide.

Next
----

run8 narrows the gap between the banks of a row from 12 to 8 um, which gives
the east region 4 um back. The south pins still fit over the gap, as they sit
on M5 and may cross the macros' edges.
