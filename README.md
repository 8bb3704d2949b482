# Alphecca-TRC

Alphecca-TRC is the tile register cache of a server CPU's matrix unit. It keeps
the 64 most recently used 1 KB tiles of one core in 64 slots, streams the A, B
and C rows of each tile operation to the engine and writes its result rows
back, and fills and spills tiles to L2 through a four-tile writeback buffer.
Data sit in four row-interleaved banks of five SRAM macros each, protected by a
(72,64) SEC-DED code on every 64-bit word. The block is one flat level, `trc`,
built from SystemVerilog RTL to GDS on ASAP7 with M8 and M9 removed, for a
900 ps core clock at the slow corner.

![Placed and routed block](doc/layout.png)

The picture shows the routed block without its signal wires: banks 0 and 1 in
the north row, 2 and 3 in the south row, the middle channel with the bank
pipelines and port chains, the tag and request logic and the writeback buffer
in the west, and the engine port in the east.

**Status: not signed off.** No sign-off run has given SIGNOFF PASS. What
is open is listed under Open items below and in `signoff/pending`. Figures
are from the runs named in the table.

## Targets and results

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS (0.63 V, 100 C), 5% OCV | 900 ps, setup slack not negative | +10.1 ps (sign-off, extracted); +2.1 ps in the flow's own timing | signoff_run14, run14_hand_off |
| Hold at SS and FF | slack not negative | +7.7 ps at FF, +20.7 ps at SS (sign-off) | signoff_run14 |
| Throughput, sustained workload | 16 cycles per operation | 16.00 (`bench_op_cycles`) | bench `+test=workload` |
| Latency, request register to first row at the east edge | 6 cycles | 6 (`bench_read_latency`) | bench `+test=smoke` |
| Hit or replay | in the cycle after the request registers | checked on every request of every run | bench, all runs |
| SLVT share | at most 28% of instances | 15.5% | `make check-targets`, run14 |
| Outline | rectangle, width 1.5 times height | 338.6 x 225.7 um, 1.500 | `make check-targets`, run14 |
| Starting utilization | 60% | 60.0% at the floorplan, 65.8% handed off | `make check-floorplan`, run14 |
| Pins | west and east on M4 and M6, south on M5 | 1,227 west, 2,069 east, 120 south, all on their layers | `make check-targets`, run14 |
| Nothing above M7 | no shape on M8, M9, V7, V8 in the GDS | none | `make check-stack`, run14 |
| M7 straps | at most 30% of M7 tracks | 28.9% by width over pitch, 31.4% counting the spacing (open) | `make check-stack`, run14 |
| M6 straps | at most 20% of M6 tracks | 16.0% by width over pitch, 17.5% counting the spacing | `make check-stack`, run14 |
| Static IR drop | 3% per rail | VDD 2.78%, VSS 2.13% (our estimate at SS) | run14_hand_off |
| Cells | about 80,000 (estimate) | 89,497 synthesized; 142,784 after layout, hold buffers included | synthesis, run14 |
| SRAM macros | 25 | 25 | run14 |
| Router DRC | none | 0 | run14 |
| Equivalence of the routed netlist to the RTL | proved | proved (two steps through the synthesized netlist) | `make equivalence` in CI at 05f1dcb, whose placed DEF equals run14's |
| Mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30, 19 of 20 | sign-off `--only mutants` in CI at 05f1dcb |
| Coverage | 90% of lines and branches | 99.5% of lines, 98.8% of branches | sign-off `--only coverage` at 56524e4, passed again in signoff_run14 |
| Slew, capacitance, port buffers | Liberty's and the SDC's limits | 10 hold-buffer outputs over 0.32 ns (worst 0.427 ns), `l2_spill_ready` unbuffered (open) | signoff_run14 |

Layout figures are from run14_hand_off (`runs/run14_hand_off.rst`), the flow
at commit c972ea3, whose RTL and layout scripts are those of this commit, and
from sign-off on that layout (`runs/signoff_run14.rst`).

## Open items

Sign-off (`signoff run signoff/trc.toml`) on run14's layout passed lock,
size, design, structure, placement, grid, crossings, equiv, lvs, macros,
coverage, bench, parasitics, corners and slack (36 of 36 items: setup and hold
in both modes at SS and FF, with extracted parasitics and 5% OCV). It failed
electrical: ten outputs of hold buffers are over the 0.32 ns slew limit at SS
(worst 0.427 ns) and `l2_spill_ready` has no buffer at its port. These are
rows of `signoff/pending`. The checks that had not ended when these figures
were taken (rtl, power, ir, routing, drc, clocks, sdc, constrained,
exceptions, gatesim, mutants, goals, record) are reported in
`runs/signoff_run14.rst` as far as they ran.

Open and known weak points, beyond the rows of `signoff/pending`:

- The locked limits set the planned size at 160,000 cells, twice the
  requirements' estimate, so sign-off's size bar is looser than the
  requirements give. The synthesized netlist (89,497) would pass either bar.

- The M7 straps take 31.4% of the M7 tracks when the tracks within the
  wide-metal spacing of a strap count as taken (28.9% by strap width over
  track pitch). They were widened to bring the static drop under 3%, and a
  narrower grid (25.8%) gave 3.55% on VDD (`runs/run13_ir_grid.rst`).
- The reset inputs `rst_n` and `presetn` are asynchronous and bounded by
  `set_max_delay` to their synchronizers. The timer's `check_setup` counts the
  two first stages as unconstrained endpoints, which the CI gate lists as open.
- `l2_req_valid` comes straight from its register and can stay 1 for the first
  cycle of a core reset, as the port description states. Gating it changed the
  synthesized netlist enough that global routing failed at the south-east
  corner (`runs/run12_east_crowding.rst`), so the gate was taken back. The
  east region was widened since, but the gated netlist has not been routed
  again.
- The layout is near the edge of what routes: a small change of netlist moved
  global-route overflow from 10 to over 13,000 tracks in the east region
  before it was widened.
- The port chains join the four banks' rows in one expression per bus, so
  synthesis builds one gate per bit and placement puts it where the banks
  meet, close to the central crossbar that the plan removed. One chain stage
  per bank, kept apart through synthesis, would follow the plan.
- `l2_fill_valid` drives the fill bus clock gate's enable straight from the
  port. It missed by 3 to 14 ps in several layout runs before repair; a
  registered enable would take it off the port budget.
- Sign-off extracts with the kit's rules for the full stack. The trimmed
  rules of the derived technology read about 5% more capacitance; they are
  not yet given to sign-off as its corners' extraction rules.
- The layout has 142,784 cells against the estimate of 80,000: synthesis gives
  89,497, and hold buffers (about 26,000, most on scan hops and SRAM write
  data) and repair add the rest.
- The bench never runs `NUM_BANKS = 2`, and leaves scan to the scan shift
  simulation. Counter saturation of the error log is not tested.
- A poisoned word with one more flipped bit can decode as a corrected word.
- A core reset that strikes less than about three APB clock cycles before an
  access completes can let it complete without `apb_pslverr`. Its write does
  not survive the reset.
- The Murphi models are small: the message model has 2 slots and 3 names, the
  dispatch model 3 slots and 4 names, and each leaves out parts that
  the document on the protocol models lists.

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
| `bash .ci/run` | continuous integration: bench, sign-off's source checks and mutants, synthesis, the flow through detailed routing with its gate, equivalence, early sign-off and the floorplan check |
| `make synth` | synthesis to `build/synth/trc.v` |
| `make floorplan`, `place`, `cts`, `grt`, `route`, `final`, `eco` | the layout stages, each saved as a database and redone only when its inputs' content changes |
| `make views` | the hand-off views in `build/flow/`: GDS, DEF, LEF abstract, Liberty at SS and FF, netlist, SPEF and SDC |
| `make signoff` | everything above from a clean checkout, then `signoff run signoff/trc.toml` and the project's own checks |
| `make checks` | floorplan and scan, stack, unmeasured targets, scan shift, known outputs after reset |
| `make model` | the Murphi protocol models (outside CI) |
| `make pnr-platform` | derives the M1 to M7 technology from the installed kit |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file, with SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | the self-checking testbench, its reference model and our SRAM models |
| `model/` | the Murphi models of the slot and transfer protocol and of the dispatch pipeline |
| `doc/` | the specification, the port and register description, the design review, the protocol models and the integration notes |
| `flow/` | constraints by mode, the technology derivation, and the floorplan, grid, placement, clock, routing, ECO and view scripts |
| `tools/` | everything that names the team's tools: make includes, the synthesis script, equivalence jobs |
| `signoff/` | the locked limits, the sign-off configuration, the generated feed points and the pending list |
| `scripts/` | the project's own checks |
| `runs/` | the table of layout runs and a record of each run that decided something |
| `tests/` | inputs that the project's checks must reject, and the protocol models' broken rules |
