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

![Placed and routed block of run18](doc/layout.png)

The picture shows the hand-off layout of run18_check_stack_grid, the one that
signoff_run20 checked, without its signal wires, as `make pnr-picture` draws
it. Banks 0 and 1 stand in the north row and banks 2 and 3 in the south row,
with the SRAM macros colored by type. The middle channel between the rows
holds the bank pipelines and port chains, and its cells are drawn in orange.
The tag and request logic and the writeback buffer sit in the west region,
and the engine port in the east.

**Status: not signed off.** No sign-off run has given SIGNOFF PASS yet.
The whole sign-off run signoff_run20 (`runs/signoff_run20.rst`), on the
hand-off layout built again from commit 9826d8d, ended with SIGNOFF FAIL:
24 checks passed, setup, hold, static drop, DRC, LVS, equivalence,
crossings, bench, coverage, mutants and goals among them, and the four
timing audits (sdc, constrained, exceptions, clocks) were stopped by
sign-off's time-out at 180 minutes before they had judged anything. They
are listed in `signoff/pending`; the configuration's patience is now 6, for
a next whole run of about five hours. The run wrote the first
`runs/signoff.csv`. CI passed at commit ef4c3e2 (23.1 minutes, empty HOME),
with the new pending rows and patience; the commits after it change the
README only. What is open is listed under Open items below and in
`signoff/pending`. Figures are from the runs named in the table.

The RTL is frozen at commit dc15bae (see *Alphecca-TRC specification*,
section "RTL freeze"). A later change to `rtl/` needs a reason from a report,
a review or a failing test.

## Targets and results

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS (0.63 V, 100 C), 5% OCV | 900 ps, setup slack not negative | +14.1 ps (sign-off, extracted); +16.0 ps in the flow's own timing | signoff_run20, run18_check_stack_grid |
| Hold at SS and FF | slack not negative | +4.9 ps at FF, +23.4 ps at SS (sign-off) | signoff_run20 |
| Throughput, sustained workload | 16 cycles per operation | 16.00 (`bench_op_cycles`) | bench `+test=workload` |
| Latency, request register to first row at the east edge | 6 cycles | 6 (`bench_read_latency`) | bench `+test=smoke` |
| Hit or replay | in the cycle after the request registers | checked on every request of every run | bench, all runs |
| SLVT share | at most 28% of instances | 18.1% | `make check-targets`, run18 |
| Outline | rectangle, width 1.5 times height | 338.4 x 225.5 um (76,284 um2), 1.501 | `make check-targets`, run18 |
| Starting utilization | 60% | 60.0% at the floorplan, 63.0% placed | `make check-floorplan`, run18 |
| Pins | west and east on M4 and M6, south on M5 | 1,227 west, 2,069 east, 120 south, all on their layers | `make check-floorplan`, run18 |
| Nothing above M7 | no shape on M8, M9, V7, V8 in the GDS | none | `make check-stack`, run18 |
| M7 straps | at most 30% of M7 tracks | 27.6% counting the wide-metal spacing | `make check-stack`, run18 |
| M6 straps | at most 20% of M6 tracks | 18.1% counting the wide-metal spacing | `make check-stack`, run18 |
| Static IR drop | 3% per rail | VDD 2.39%, VSS 2.22% (sign-off, at the writeback check macros) | signoff_run20 |
| Clock tree | port registers within 30 ps of the mean arrival; SRAM clock pins on the register tree | 27.4 ps; all 25 beside leaf buffers of registers; clk insertion 352 to 406 ps, skew 53.5 ps at the registers | `make check-clock`, run18 |
| Kit rules | no violation | no marker in a judged rule in the 157 windows sign-off drew; router 0 | signoff_run20, run18 |
| Cells | about 80,000 (estimate) | 88,352 synthesized with the 25 macros (sign-off's size check: 88,327 without them, 88,062 with buffers and ties aside); 149,984 after layout, hold buffers included | synthesis, signoff_run20, run18 |
| SRAM macros | 25 | 25 | run18 |
| Equivalence of the routed netlist to the RTL | proved | sign-off equiv passed on the hand-off layout; the rtl check passed, with 3,606 of 76,773 compare points on 20,000 random cycles | signoff_run20 |
| Mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30, 19 of 20 (three survivors) | signoff_run20 |
| Coverage | 90% of lines and branches | 99.7% of lines (1,152 of 1,156) and 99.0% of branches (411 of 415) | signoff_run20 |
| Slew, capacitance, port buffers | Liberty's and the SDC's limits | all met | signoff_run20 |
Layout figures are from run18_check_stack_grid (`runs/run18_check_stack_grid.rst`),
the flow at commit 4323614, which is the hand-off layout that the flow of this
commit builds, and from the whole sign-off run on it (`runs/signoff_run20.rst`).

## Open items

Open and known weak points, beyond the rows of `signoff/pending`:

- The timing audits of sign-off (sdc, constrained, exceptions, clocks) have
  not been judged on the routed layout. They trace each of the 3,416 ports
  alone in one thread, twice, and in signoff_run20 the time-out of 180
  minutes stopped the `func` audit at 2,396 of the 3,416 ports of its second
  census. The
  patience is now 6; the next whole run takes about five hours. The first
  three passed in `signoff run --early` on the placed DEF in CI.
- The specification's size ceiling is 160,000 cells, twice the planned
  80,000, because synthesis settings alone move the count by about half.
  The synthesized netlist has 88,352 cells against the estimate of about
  80,000 (targets table).
- The reset inputs `rst_n` and `presetn` are asynchronous and bounded by
  `set_max_delay` to their synchronizers. The timer's `check_setup` counts the
  two first stages as unconstrained endpoints, which the CI gate lists as open.
- The layout is near the edge of timing: the same netlist placed again after
  a change of one scan link (run16 to run17) read -100.7 ps after the clock
  tree instead of +3.0 ps. On run18 the ECO's last round closed the L2 fill
  handshake with useful skew: sixteen registers that input ports reach are
  clocked about 20 ps late by ten buffers of their own, and the flow's timing of
  port paths reads about 9 ps kinder than sign-off's.
- The SRAM clock pins arrive 2 to 69 ps after the registers' mean, where the
  specification plans them about 40 ps early; hold at the SRAM inputs is
  met (+4.9 ps at FF, the block's worst), with the hold buffers that the
  later arrival needs.
- The port chains join the four banks' rows in one expression per bus, so
  synthesis builds one gate per bit and placement puts it where the banks
  meet, close to the central crossbar that the plan removed.
- `l2_fill_valid` and `eng_res_valid` drive clock gate enables straight from
  their ports, and the L2 fill handshake is the worst setup path in sign-off
  (+14.1 ps after the useful skew). A registered enable would take them off
  the port budget.
- Sign-off extracts with the kit's rules for the full stack. The trimmed
  rules of the derived technology read about 5% more capacitance; they are
  not given to sign-off as its corners' extraction rules.
- Hold repair pads about 8,000 endpoints that meet hold narrowly, so the
  layout has 149,984 cells against the estimate of 80,000.
- Sign-off's static drop takes each macro's Liberty power at the workload
  (about 3 mW for every macro) plus the customer's estimate that the limits
  give, so the writeback buffer's small check macros count about 4 mW each
  where the requirements estimate 1 mW. The grid carries extra M6 straps
  over them for that reason.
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
| `make signoff` | everything above from a clean checkout, then `signoff run signoff/trc.toml` and the project's own checks; the sign-off run takes about five hours here, most of it in the timing audits (signoff_run20) |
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
| `doc/` | the specification, the port and register description, the design review, the protocol models and the integration notes |
| `flow/` | constraints by mode, the technology derivation, and the floorplan, grid, placement, clock, routing, ECO and view scripts |
| `tools/` | everything that names the team's tools: make includes, the synthesis script, equivalence jobs |
| `signoff/` | the locked limits, the sign-off configuration, the generated feed points and the pending list |
| `scripts/` | the project's own checks |
| `runs/` | the table of layout runs and a record of each run that decided something |
| `tests/` | inputs that the project's checks must reject, and the protocol models' broken rules |
