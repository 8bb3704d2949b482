# Tile register cache (trc): the specification's limits
kind = "block"
kit = "asap7"

# planned size: 80,000 cells estimated, doubled as a ceiling
cells = 160000

[limits]
ir_drop_pct = 3

# trimmed stack: nothing above M7
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# macro power for IR, all active
[power]
macro_mw = { fakeram_256x128 = 6.0, fakeram_256x64 = 3.0, fakeram7_64x256 = 4.0, fakeram7_64x28 = 1.0 }

# functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz on both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# issue neighbor: request and dispatch
[[timing.port]]
name = ["req_*", "rsp_*", "dsp_*"]
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.315]

# L2 neighbor: fill and spill
[[timing.port]]
name = "l2_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# engine neighbor: row outputs and result input
[[timing.port]]
name = "eng_*"
modes = ["func"]
input_ns = [0.0, 0.405]
output_ns = [0.0, 0.405]

# APB
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# every port, clocks included, in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# throughput: core cycles per tile operation, sustained workload
[[goal]]
figure = "bench_op_cycles"
max = 16.0

# latency: request register to first row at the east edge, in core cycles
[[goal]]
figure = "bench_read_latency"
max = 6

# outline: 1.5 to 1 at 60% starting utilization, recorded at RTL freeze
# (338.364 x 225.450 um)
[[goal]]
figure = "die_area_um2"
max = 76300.0
