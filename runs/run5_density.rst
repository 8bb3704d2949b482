run5_density: density 0.45, and what still crowds the middle channel
======================================================================

A new netlist had landed (88,530 cells, 23,799 registers, 41,982 um2 with the
macros), so this run starts from synthesis again, with the floorplan of
run2, the layer capacities of run3 and a placement density of 0.45.

Result
------

==================  =======  =======
figure              run4     run5
==================  =======  =======
overflow M2         306      196
overflow M4         657      365
overflow M6         74       39
overflow, total     1021     481
setup WNS (ps)      -1.1     -1.1
hold WNS (ps)       +4.7     +1.2
cells               135,991  142,018
SLVT share          16.6%    20.9%
==================  =======  =======

Two side trials on this placement decided nothing new. With 100 congestion
iterations in place of 30, global routing ended worse (717 tracks of
overflow), and setup at global route started from -216 ps before repair,
since the detours lengthened the tag unit's paths. A hold margin of 5 ps in
place of 10 ps inserted 25,030 hold buffers at the clock tree against 25,083,
so the margin stays at 10 ps.

The hold buffers are 26,038 of the 135,991 cells (run4). Of the pins they end
at, 8,417 are scan inputs of flops, 1,185 SRAM write-data pins, 945 flop data
pins, and 13,118 are other hold buffers, so most are chains on the
flop-to-flop scan hops. Shift mode needs them just the same.

The crowded band
----------------

All that is left lies in one band of the middle channel, x = 200 to 235 um,
between the mouths of bank 1's and bank 3's first pin channels. We traced the
2,901 nets that the congestion report names there back through buffers to the
registers and ports that drive and read them::

  147 {port:eng_res_data -> u_engine_port}
  107 {u_port_chain -> u_writeback}
   68 {OA331x2 -> g_bank[0].u_bank,g_bank[1].u_bank,g_bank[2].u_bank,g_bank[3].u_bank}
   67 {g_bank[2].u_bank -> AO221x1,AO32x1,g_bank[2].u_bank}
   55 {g_bank[0].u_bank -> AO221x1,AO221x2,AO32x1,g_bank[0].u_bank}
   ...

The rows of banks 0 and 2, in the west half, run to AND-OR gates in this
band. trc_port_chain ORs the four banks' rows in one expression for each port,
so synthesis builds one gate for each bit over all four banks, and placement
puts it where the four banks meet. That rebuilds the central crossbar that
DR7 removed: every bank's row crosses to the middle, instead of each bank
joining a bus that passes it. The fix belongs to the RTL (a stage for each
bank, bus out = bus in OR the bank's row, kept apart through synthesis), and is
reported to the areas that own it. The result queue of the engine port also
sits here, west of the east region, with its 512 input wires.

Next
----

run6 holds global placement below 40% density in the middle channel over the
bank span, and builds the new grid of run3_ir_grid.
