# Alphecca-TRC

Alphecca-TRC is the tile register cache of a server CPU's matrix unit. It keeps
the 64 most recently used 1 KB tiles of one core in 64 slots, streams the A, B
and C rows of each tile operation to the engine and writes its result rows
back, and fills and spills tiles to L2 through a four-tile writeback buffer.
Data sit in four row-interleaved banks of five SRAM macros each, protected by a
(72,64) SEC-DED code on every 64-bit word. The block is one flat level, `trc`,
built from SystemVerilog RTL to GDS on ASAP7 with M8 and M9 removed, for a
900 ps core clock at the slow corner. Since the block is the only level, its
timing is already flat.

![Placed and routed block of run24](doc/layout.png)

The picture shows the hand-off layout of run24_fast_lead without its signal
wires, as `make pnr-picture` draws it. Banks 0 and 1 stand in the north row
and banks 2 and 3 in the south row, with the SRAM macros colored by type.
The middle channel between the rows holds the bank pipelines and port
chains, and its cells are drawn in orange. The tag and request logic and the
writeback buffer sit in the west region, and the engine port in the east.

**Status: release 1.1 released.** Release 1.1 keeps the RTL, outline, pins
and grid of release 1.0 and recovers layout cells and power. In a clean
checkout of commit d2b9cd4 beside the locked files, `make views` rebuilt
run24's layout (`runs/run24_fast_lead.rst`) and every view byte for byte
(the GDS but for its header dates), and `signoff run signoff/trc.toml
--release` gave SIGNOFF PASS, 29 checks in 1 hour 32 minutes
(`runs/signoff_run32.rst`); `make checks` passed there too. Sign-off judges power and the static drop at SS, against the
0.63 V supply, and every extraction of the flow sets the platform's cut
resistances from one file. The commits after d2b9cd4 change documents, run
records and the script that tabulates one of them, nothing that the build
or sign-off reads. Release 1.1 is commit 65219be. CI passed there (14.8
minutes, empty HOME) and at ad4eae3 (17.9 minutes).

Release 1.0 is commit a5a1333 (its tag did not reach the repository). To
build it, check out a5a1333 and run `make signoff`; its figures are in
`runs/signoff_run27.rst` and `doc/release.rst`.

### Recovery from release 1.0 to release 1.1

| Figure | Release 1.0 (run21, signoff_run27, signoff_run28) | Release 1.1 (run24, signoff_run29, signoff_run32) |
|---|---|---|
| Standard cells after layout (89,784 from synthesis) | 154,739 (64,955 added) | 136,643 (46,859 added, 27.9% fewer) |
| Hold repair cells | 38,720 | 20,660 (46.6% fewer; the aim of half is missed, see Open items) |
| Buffers (BUF) / delay cells (HB1, HB2) | 35,288 / 15,355 | 23,477 / 9,404 |
| SRAM clock lead over the registers' mean, SS / FF | -111.0 to -3.7 ps / -51.2 to -6.1 ps | 26.1 to 55.6 ps / 7.2 to 20.8 ps |
| SLVT share of standard cells | 15.6% | 2.0% |
| Power at the workload (sign-off, TT) | 252.43 mW | 251.03 mW |
| of which cells and wires | 51.87 mW | 50.45 mW |
| of which leakage of the standard cells | 0.44 mW | 0.21 mW |
| Setup at SS, hold at FF (sign-off) | +9.5 ps, +11.3 ps | +4.1 ps, +10.5 ps |
| Static drop VDD / VSS with TT power, as shares of 0.63 V | 2.65% / 2.46% | 2.65% / 2.48% |

The census (`make layout-census`, `runs/run22_layout_census.rst`) sorts the
cells by the step that made them. The SRAM clocks now lead the registers
as the specification plans, the clock wires are estimated as they are
routed, hold repair keeps a 6 ps margin taken from the correlation figures,
and SLVT cells that the slack does not need go back to LVT after routing.
The hold cells ahead of the SRAM inputs and their logic fell from 15,014 to
1,103, and the power of the hold cells from 2.81 to 1.60 mW.

The RTL was frozen at commit dc15bae (see *Alphecca-TRC specification*,
section "RTL freeze"). One change followed, at commit 6c63b45, from the
worst setup path of signoff_run20: L2 rows pass a port register, so that
`l2_fill_valid` no longer drives clock gate enables
(`runs/run19_fill_port_register.rst`).

## Targets and results

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS (0.63 V, 100 C), 5% OCV | 900 ps, setup slack not negative | +4.1 ps (sign-off, extracted with the derived rules); +5.0 ps in the flow's own timing | signoff_run32, run24 |
| Hold at SS and FF | slack not negative | +10.5 ps at FF, +26.3 ps at SS (sign-off) | signoff_run32 |
| Throughput, sustained workload | 16 cycles per operation | 16.00 (`bench_op_cycles`) | signoff_run32 (bench `+test=workload`) |
| Latency, request register to first row at the east edge | 6 cycles | 6 (`bench_read_latency`) | signoff_run32 (bench `+test=smoke`) |
| Hit or replay | in the cycle after the request registers | checked on every request of every run | bench, all runs |
| SLVT share | at most 28% of instances | 2.0% | `make check-targets`, run24 |
| Outline | rectangle, width 1.5 times height | 338.3 x 225.5 um, 1.500 | `make check-targets`, run24 |
| Die area (goal at the RTL freeze) | at most 76,300 um2 | 76,260 um2 | signoff_run32 (goals) |
| Starting utilization | 60% | 60.4% at the floorplan (the die held at its goal), 63.2% placed | `make check-floorplan`, run24 |
| Pins | west and east on M4 and M6, south on M5 | 1,227 west, 2,069 east, 120 south, all on their layers | `make check-targets`, run24 |
| Nothing above M7 | no shape on M8, M9, V7, V8 in the GDS | none | `make check-stack`, run24 |
| M7 straps | at most 30% of M7 tracks | 27.6% counting the wide-metal spacing | `make check-stack`, run24 |
| M6 straps | at most 20% of M6 tracks | 18.1% counting the wide-metal spacing | `make check-stack`, run24 |
| Static IR drop | 3% per rail of the 0.63 V supply (18.9 mV) | VDD 2.94% (18.5 mV), VSS 2.73% (17.2 mV), with power at SS (sign-off, at the writeback check macros) | signoff_run32 |
| Clock tree | port registers within 30 ps of the mean arrival; SRAM clock pins on the register tree, 20 to 60 ps ahead of the registers' mean at SS and 0 to 60 ps at FF | 24.5 ps, no useful skew; SRAM clock pins 26.1 to 55.6 ps ahead at SS and 7.2 to 20.8 ps at FF; clk insertion 322 to 381 ps, skew 59.1 ps at the registers | `make check-clock`, run24 |
| Kit rules | no violation | no marker in a judged rule in the 157 windows sign-off drew; router 0 | signoff_run32, run24 |
| Cells | about 80,000 (estimate) | 89,809 synthesized with the 25 macros (sign-off's size check: 89,480 with buffers and ties aside); 136,643 standard cells after layout, hold buffers included (154,739 in release 1.0) | synthesis, signoff_run32, run24 |
| SRAM macros | 25 | 25 | run24 |
| Equivalence of the routed netlist to the RTL | proved | sign-off equiv passed on the hand-off layout; the rtl check passed, with 1,227 of 78,315 compare points on 20,000 random cycles | signoff_run32 |
| Mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30, 19 of 20 (three survivors) | signoff_run32 |
| Coverage | 90% of lines and branches | 99.7% of lines (1,160 of 1,164) and 99.0% of branches (413 of 417) | signoff_run32 |
| Slew, capacitance, port buffers | Liberty's and the SDC's limits | all met | signoff_run32 |

Layout figures are from run24_fast_lead (`runs/run24_fast_lead.rst`), the
flow at commit 1b8cb84, which is the hand-off layout that the flow of this
commit builds, and sign-off figures from the release run on it
(`runs/signoff_run32.rst`). Release 1.0's figures are in
`runs/signoff_run27.rst` and `doc/release.rst`.

## Open items

Open and known weak points, beyond the rows of `signoff/pending`:

- The die is held at its goal (76,260 against 76,300 um2) by a starting
  utilization of 60.4%, since the L2 port register added about 1,450 cells
  after the goal was recorded at the RTL freeze.
- The layout closes with little room: the Vt recovery gives back every SLVT
  cell down to 5 ps of setup in the flow's timing, so many paths sit near
  that margin (282 endpoints under 10 ps at SS in the flow, against 7 in
  release 1.0, and 479 under 20 ps against 32). The flow's timing of run19 read at most 0.9 ps
  kinder than sign-off's at any endpoint under 50 ps.
- `eng_res_valid` and `l2_spill_ready` drive clock gate enables through one
  or two gates from their ports (the specification's table gives their
  slack).
- `pclk`'s clock tree root sits 67.3 um from its pin (run21, unchanged in
  run24). Every
  data input's first cell is a buffer at its pin.
- The hold cells fell to 20,660, short of the aim of half of release 1.0's
  38,720 (19,360), after three attempts (`signoff/pending`, row
  `layout/hold_cells`). The shift paths between the trees of different clock
  gates still hold 14,911. Chains kept to one gate's tree halved the hold
  cells after the tree but overflowed global routing (run23b), and a chain
  order that keeps both was not tried. The ECO adds about 4,700 hold cells
  after it puts buffers back at the input ports.
- The SRAM feeds are chosen on the placement's estimate, which differs from
  the routed leads by about 10 ps. They tap thin tree nets that registers
  share (up to eight feeds on one net), are timed before legalization moves
  them, and the lead at FF is read from early arrivals, so the lead that a
  hold path sees is 6 to 19 ps smaller (review findings C1 to C4 in
  *Alphecca-TRC design review*).
- The 22,836 buffers and inverters of setup repair, most of them from
  timing-driven placement, were counted but not traced path by path.
- The reset inputs `rst_n` and `presetn` are asynchronous and bounded by
  `set_max_delay` to their synchronizers. The timer's `check_setup` counts the
  two first stages as unconstrained endpoints, which the CI gate lists as open.
- The synthesized netlist has 89,809 cells against the estimate of about
  80,000, and the clock tree, hold buffers and repairs take the layout to
  136,643 standard cells (154,739 in release 1.0). Since the port register, two
  banks would come nearer 80,000 (72,438 cells), but the parameter was set
  by the first synthesis and two banks would take 32 cycles an operation.
- The port chains join the four banks' rows in one expression per bus, so
  synthesis builds one gate per bit and placement puts it where the banks
  meet, close to the central crossbar that the plan removed.
- The static drop at SS leaves the chip 0.06% of the supply (0.4 mV) of a
  3% budget on VDD and 0.27% (1.7 mV) on VSS (`runs/signoff_run30.rst`).
- Sign-off's static drop takes each macro's Liberty power at the workload
  (about 3 mW for every macro) plus the customer's estimate that the limits
  give, so the writeback buffer's small check macros count about 4 mW each
  where the requirements estimate 1 mW. The grid carries extra M6 straps
  over them for that reason.
- The technology derivation checks the headings and order of the extraction
  rules' tables, not their contents (`runs/rcx_trimmed_stack.rst`).
- Three mutants survive sign-off's draw (the tag bypass in the request unit,
  the spill flag of slot 61, and the transfer term of the back end's idle).
  Each rests on a state invariant: a request at its slot's allocation edge
  replays whatever name it compares, a dirty slot is always valid, and no
  flush step ends in the cycle after a transfer. The bench checks the first
  two on every run, and `make formal` proves all three by k-induction on the
  units that hold them (`formal/README.rst`). The proofs assume the
  neighbouring units' behaviour at the tags' ports, and two of them assume
  that a lookup that misses always finds one victim, a guarantee that neither
  engine has proved yet. Sign-off still lists the three as survivors.
- The bench never runs `NUM_BANKS = 2`, and leaves scan to the scan shift
  simulation. Counter saturation of the error log is not tested.
- A poisoned word with one more flipped bit can decode as a corrected word.
- A core reset that strikes less than about three APB clock cycles before an
  access completes can let it complete without `apb_pslverr`. Its write does
  not survive the reset.
- The Murphi models are small: the message model has 2 slots, 3 names and
  two operations of two uses, the dispatch model 3 slots and 4 names, and
  each leaves out parts that the document on the protocol models lists.

## Building

The project needs the machine's installed tools: the `signoff` command (the
project's sign-off), OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform, Yosys, Verilator, Icarus Verilog, KLayout with its Python module, and
the team's synthesis, place-and-route, simulation and equivalence tools, which
`tools/README.rst` names with their versions and the steps each one runs.
`build/` holds every result and is never committed.

| Command | What it does |
|---|---|
| `make test` | the twelve testbench runs on the RTL (the test command) |
| `bash .ci/run` | continuous integration: bench, sign-off's source checks, mutants and coverage, the formal proofs and their bad inputs, synthesis, the flow through detailed routing with its gate and the clock tree check, equivalence, early sign-off and the floorplan check |
| `make synth` | synthesis to `build/synth/trc.v` |
| `make floorplan`, `place`, `cts`, `grt`, `route`, `final`, `eco` | the layout stages, each saved as a database and redone only when its inputs' content changes |
| `make views` | the hand-off views in `build/flow/`: GDS, DEF, LEF abstract, Liberty at SS and FF, netlist, SPEF and SDC |
| `make signoff` | everything above from a clean checkout, then `signoff run signoff/trc.toml` and the project's own checks; for signoff_run32 the build took 12 minutes and the sign-off run 1 hour 32 minutes, most of it in the timing audits |
| `make view-timing` | port timing of the Liberty views against the block's own netlist and parasitics at SS and FF; `make view-timing-cases` shows it failing on bad views |
| `make checks` | floorplan and scan, stack, unmeasured targets, clock tree and SRAM clock lead, scan shift, known outputs after reset |
| `make layout-census` | cells, area and, given sign-off's power of each instance, power of the hand-off layout by the step that made them |
| `make model` | the Murphi protocol models (outside CI) |
| `make formal`, `make formal-cases` | the k-induction proofs of `formal/`, and the broken properties that they must reject |
| `make pnr-platform` | derives the M1 to M7 technology from the installed kit |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file, with SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | the self-checking testbench, its reference model and our SRAM models |
| `formal/` | k-induction proofs of the state invariants behind the surviving mutants, with their assumptions |
| `model/` | the Murphi models of the slot and transfer protocol and of the dispatch pipeline |
| `doc/` | the specification, the port and register description, the design review, the protocol models, the integration notes and the release notes |
| `flow/` | constraints by mode, the technology derivation, and the floorplan, grid, placement, clock, routing, ECO and view scripts |
| `tools/` | everything that names the team's tools: make includes, the synthesis script, equivalence jobs |
| `signoff/` | the locked limits, the sign-off configuration, the generated feed points and the pending list |
| `scripts/` | the project's own checks |
| `runs/` | the table of layout runs and a record of each run that decided something |
| `tests/` | inputs that the project's checks must reject, and the protocol models' broken rules |
