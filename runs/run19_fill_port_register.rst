run19_fill_port_register: the L2 port register, clock gates by their registers
==============================================================================

The whole sign-off run signoff_run20 on run18's layout passed setup at SS by
14.1 ps, and its worst paths ran from ``l2_fill_valid`` into the fill
unit's clock gate enables and the two L2 handshake registers. They held only
because the ECO's last round clocked sixteen port registers about 20 ps late
(useful skew), which took the port registers to 27.4 ps from the mean clock
arrival against the 30 ps allowed. A clock gate is clocked about 150 ps ahead
of the registers below it, so an enable straight from a port loses that much
of the port's budget.

Changes
-------

The fill unit takes L2 rows through a port register (commit 6c63b45, see the
specification's section on the L2 port register). ``l2_fill_valid`` now
drives only the two handshake registers and the register's valid bit. Every
row from L2 takes one cycle more, and all twelve bench runs still pass
(read latency 6 cycles, 16.00 cycles an operation).

Sign-off now extracts every corner with the derived technology's rules, and
the ECO extracts the DEF as sign-off does and reads the constraints again on
each extraction (commits 7fba8c8 and 2c15012, run rcx_trimmed_stack). The
useful skew at port registers was taken out of the ECO with its cause.

The first layout of this RTL failed two checks. Its sign-off timing (setup
+8.6 ps at SS, hold +10.0 ps at FF) passed, but two hold buffers of the
smallest drive on long nets had a slew of 0.344 and 0.323 ns at SS against
0.32 ns. ``make check-clock`` found five port registers of result queue
entry 2 of the engine port 38.5 ps after the mean arrival, against 30 ps.
Their clock gate had been placed by its enable logic, about 150 um from its
registers at the east edge, so its leaves started with long wires. Giving
the clock buffers on those paths the strongest drive made it worse
(52.5 ps) and was taken back. The build folder of that layout was lost with
the machine, so these figures stand only as noted here.

Two flow changes followed (commit 87d847b):

- Before the clock tree is built, every clock gate more than 20 um from the
  centre of its registers is moved there and the placement is legalized
  (36 of the 43 gates).
- The ECO's electrical repair now reads the routed extraction and runs again
  on each new one, with setup and hold repair after it, until no limit is
  broken and no path misses, three rounds at most. On this layout the first
  extraction after the last setup round showed three slew misses (up to
  0.41 ns, at a buffer that the repair had added on a net that the router
  then took 180 um around). Two rounds cleared them, and the third found
  nothing.

Result
------

Every stage was run from synthesis in a new build folder at commit 87d847b
(14 minutes to the routed database and 13 for the ECO, eight threads), and
the whole sign-off run signoff_run22 was started on its hand-off layout.

========================  =======================  ==========================
figure                    run18 (signoff_run20)    run19 (signoff_run22)
========================  =======================  ==========================
synthesized cells         88,352                   89,809
die                       338.364 x 225.450 um     339.228 x 226.260 um
                          (76,284 um2)             (76,753 um2)
global route              12 edges over the        287 edges over the
                          adjusted capacity, all   adjusted capacity by 289
                          with free tracks         tracks, all with free
                                                   tracks
router violations         0                        0
4_cts setup / hold        -66.70 / -83.14 ps       -13.18 / -59.72 ps
7_eco setup / hold        +15.98 / +10.08 ps       +5.31 / +5.80 ps
(flow's timing)
setup at SS (sign-off)    +14.1 ps                 +5.0 ps
hold at FF (sign-off)     +4.9 ps                  +5.9 ps
``l2_fill_valid`` paths   +14.1 ps, with 16        +70.0 ps, no useful skew
at SS (sign-off)          registers 20 ps late
cell instances            149,984, SLVT 18.1%      154,262, SLVT 14.3%
clk at the registers      352 to 406 ps,           332 to 391 ps,
                          skew 53.5 ps             skew 58.5 ps
port registers from the   27.4 ps                  26.8 ps
mean arrival (30 ps)
M7 / M6 strap share       27.6% / 18.1%            27.5% / 18.0%
========================  =======================  ==========================

Sign-off's worst setup path at SS runs from ``req_b_slot[1]`` to
``u_request.tag_name_q[17]`` (+5.0 ps), and the fill port's paths now have
70 ps. The other two ports that drive a clock gate enable have 54.4 ps
(``eng_res_valid`` to the result queue entry gates) and 31.6 ps
(``l2_spill_ready`` to the buffer's output gate) at SS, as the specification
gives them.

The flow's timing of the hand-off database was compared with sign-off's at
each of the 311 setup endpoints that sign-off reads under 50 ps at SS in
``func``: the flow reads at most 0.9 ps kinder (``u_request.tag_name_q[10]``)
and 0.6 ps harsher on average, so the last round's 5 ps in hand covers the
difference. At the worst hold endpoint at FF both read 5.8 to 5.9 ps.

The project's own checks passed on the hand-off layout: floorplan 135 of 135
items, stack 5, targets 6, clock 5, scan shift 34 (17 chains), and the known
outputs of the RTL and the netlist, 20 each.

What is open
------------

The die is 76,753 um2, over the 76,300 um2 goal, which was recorded as the
outline of the frozen RTL at 60% starting utilization. The port register
added about 1,450 cells, and the floorplan sizes the core at the required
60% utilization, so the outline grew by 0.6%.
