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

![Placed and routed block of run21](doc/layout.png)

The picture shows the hand-off layout of run21_die_goal without its signal
wires, as `make pnr-picture` draws it. Banks 0 and 1 stand in the north row
and banks 2 and 3 in the south row, with the SRAM macros colored by type.
The middle channel between the rows holds the bank pipelines and port
chains, and its cells are drawn in orange. The tag and request logic and the
writeback buffer sit in the west region, and the engine port in the east.

**Status: signed off and released as 1.0** (`doc/release.rst`, tag
`v1.0`). `make signoff` from a clean checkout of commit 74b61a9 rebuilt the
hand-off layout of run21 (`runs/run21_die_goal.rst`) unchanged and gave
SIGNOFF PASS, 29 checks in 1 hour 55 minutes (`runs/signoff_run26.rst`).
Its own checks then could not start, because the floorplan check needed the
placed DEF that the views leave out. Commit bfe95be builds that DEF first,
and every project check then passed. The release run `signoff run
signoff/trc.toml --release` on a clean checkout of bfe95be gave
SIGNOFF PASS, 29 checks in 2 hours 4 minutes with the same figures
(`runs/signoff_run27.rst`). CI passed at commit 74b61a9 (20.8 minutes, empty
HOME), and the tag is set on the release commit once CI has passed on it. The two
rows left in `signoff/pending` are the project's own (the reset inputs in
the timer's `check_setup`), and other known weak points are listed under
Open items below.

The RTL was frozen at commit dc15bae (see *Alphecca-TRC specification*,
section "RTL freeze"). One change followed, at commit 6c63b45, from the
worst setup path of signoff_run20: L2 rows pass a port register, so that
`l2_fill_valid` no longer drives clock gate enables
(`runs/run19_fill_port_register.rst`).

## Targets and results

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS (0.63 V, 100 C), 5% OCV | 900 ps, setup slack not negative | +9.5 ps (sign-off, extracted with the derived rules); +7.6 ps in the flow's own timing | signoff_run27, run21 |
| Hold at SS and FF | slack not negative | +11.3 ps at FF, +35.6 ps at SS (sign-off) | signoff_run27 |
| Throughput, sustained workload | 16 cycles per operation | 16.00 (`bench_op_cycles`) | signoff_run27 (bench `+test=workload`) |
| Latency, request register to first row at the east edge | 6 cycles | 6 (`bench_read_latency`) | signoff_run27 (bench `+test=smoke`) |
| Hit or replay | in the cycle after the request registers | checked on every request of every run | bench, all runs |
| SLVT share | at most 28% of instances | 15.6% | `make check-targets`, run21 |
| Outline | rectangle, width 1.5 times height | 338.3 x 225.5 um, 1.500 | `make check-targets`, run21 |
| Die area (goal at the RTL freeze) | at most 76,300 um2 | 76,260 um2 | signoff_run27 (goals) |
| Starting utilization | 60% | 60.4% at the floorplan (the die held at its goal), 63.2% placed | `make check-floorplan`, run21 |
| Pins | west and east on M4 and M6, south on M5 | 1,227 west, 2,069 east, 120 south, all on their layers | `make check-targets`, run21 |
| Nothing above M7 | no shape on M8, M9, V7, V8 in the GDS | none | `make check-stack`, run21 |
| M7 straps | at most 30% of M7 tracks | 27.6% counting the wide-metal spacing | `make check-stack`, run21 |
| M6 straps | at most 20% of M6 tracks | 18.1% counting the wide-metal spacing | `make check-stack`, run21 |
| Static IR drop | 3% per rail | VDD 2.39%, VSS 2.22% (sign-off, at the writeback check macros) | signoff_run27 |
| Clock tree | port registers within 30 ps of the mean arrival; SRAM clock pins on the register tree | 22.0 ps, no useful skew; all 25 beside leaf buffers of registers; clk insertion 323 to 380 ps, skew 57.3 ps at the registers | `make check-clock`, run21 |
| Kit rules | no violation | no marker in a judged rule in the 157 windows sign-off drew; router 0 | signoff_run27, run21 |
| Cells | about 80,000 (estimate) | 89,809 synthesized with the 25 macros (sign-off's size check: 89,480 with buffers and ties aside); 154,739 after layout, hold buffers included | synthesis, signoff_run27, run21 |
| SRAM macros | 25 | 25 | run21 |
| Equivalence of the routed netlist to the RTL | proved | sign-off equiv passed on the hand-off layout; the rtl check passed, with 1,206 of 78,315 compare points on 20,000 random cycles | signoff_run27 |
| Mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30, 19 of 20 (three survivors) | signoff_run27 |
| Coverage | 90% of lines and branches | 99.7% of lines (1,160 of 1,164) and 99.0% of branches (413 of 417) | signoff_run27 |
| Slew, capacitance, port buffers | Liberty's and the SDC's limits | all met | signoff_run27 |

Layout figures are from run21_die_goal (`runs/run21_die_goal.rst`), the
flow at commit f8191f3, which is the hand-off layout that the flow of this
commit builds, and sign-off figures from the release run on it
(`runs/signoff_run27.rst`). The whole runs signoff_run25 and signoff_run26
gave the same figures, apart from the share of the rtl check's compare
points left to random cycles, which varies from run to run (1,206 in
signoff_run25, 3,586 in signoff_run26).

## Open items

Open and known weak points, beyond the rows of `signoff/pending`:

- The die is held at its goal (76,260 against 76,300 um2) by a starting
  utilization of 60.4%, since the L2 port register added about 1,450 cells
  after the goal was recorded at the RTL freeze.
- The layout closes with little room: setup +9.5 ps in sign-off, and the
  result queue's clock gate enable from `eng_res_valid` has +9.9 ps. The
  ECO of run20, on run19's larger outline, needed all three of its repair
  rounds. The flow's timing of run19 read at most 0.9 ps kinder than
  sign-off's at any endpoint under 50 ps.
- `eng_res_valid` and `l2_spill_ready` drive clock gate enables through one
  or two gates from their ports (the specification's table gives their
  slack).
- `pclk`'s clock tree root sits 67.3 um from its pin (run21). Every
  data input's first cell is a buffer at its pin.
- The SRAM clock pins arrive 4 to 111 ps after the registers' mean, where
  the specification plans them about 40 ps early; hold at the SRAM inputs
  is met, with the hold buffers that the later arrival needs.
- The reset inputs `rst_n` and `presetn` are asynchronous and bounded by
  `set_max_delay` to their synchronizers. The timer's `check_setup` counts the
  two first stages as unconstrained endpoints, which the CI gate lists as open.
- The synthesized netlist has 89,809 cells against the estimate of about
  80,000, and the clock tree, hold buffers and repairs take the layout to
  154,739 cells. Since the port register, two
  banks would come nearer 80,000 (72,438 cells), but the parameter was set
  by the first synthesis and two banks would take 32 cycles an operation.
- The port chains join the four banks' rows in one expression per bus, so
  synthesis builds one gate per bit and placement puts it where the banks
  meet, close to the central crossbar that the plan removed.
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
| `make signoff` | everything above from a clean checkout, then `signoff run signoff/trc.toml` and the project's own checks; in signoff_run26 the build took 14 minutes and the sign-off run 1 hour 55 minutes, most of it in the timing audits |
| `make view-timing` | port timing of the Liberty views against the block's own netlist and parasitics at SS and FF; `make view-timing-cases` shows it failing on bad views |
| `make checks` | floorplan and scan, stack, unmeasured targets, clock tree, scan shift, known outputs after reset |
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
