# Sign-off of the tile register cache, one flat level
include = ["signoff/trc.limits.toml", "signoff/trc.feeds.toml"]
design = "design.json"
# The timing audits trace each of the 3,416 ports alone in one thread and
# need about four and a half hours in mode func (run signoff_run20);
# the default time-out of an hour a tool, tripled, stopped them there.
patience = 6

[files]
synth = "build/synth/trc.v"
def = "build/flow/trc.def"
gds = "build/flow/trc.gds"

# The derived technology: the kit's with M8, M9, V7 and V8 removed, made by
# the technology derivation under flow/tech at build time
[platform]
lef = [
  "build/platform/asap7/lef/asap7_tech_1x_201209.lef",
  "build/platform/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "build/platform/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]
gds = [
  "build/platform/asap7/gds/asap7sc7p5t_28_L_220121a.gds",
  "build/platform/asap7/gds/asap7sc7p5t_28_SL_220121a.gds",
]

# Every corner extracts with the derived technology's rules. The kit's rules
# for the full stack, read against the trimmed LEF, take the wrong tables for
# wires that have metal both below and above, and give about 4% less wire
# capacitance on this layout (run rcx_trimmed_stack).
[[corner]]
name = "SS"
rcx = "build/platform/asap7/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/platform/asap7/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/platform/asap7/rcx_patterns.rules"

[[mode]]
name = "func"
sdc = ["flow/constraints/trc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/trc_shift.sdc"]

# Power and static drop at the requirements' corner: the drop limit is 3% of
# the SS supply, 0.63 V, so both rails are judged against it, and the cells
# draw their power at that corner.
[power]
corner = "SS"

# SRAM models of our own: the kit ships none for the fakeram7 macros
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "outside resets, each through a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.apb_req", "u_apb.u_core_reset_sync.q", "u_regs.apb_ack", "u_regs.core_in_reset"]
reason = "the four-phase APB handshake levels and the core reset status, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.apb_req_addr", "u_apb.apb_req_wdata", "u_apb.apb_req_write"]
reason = "held stable by the APB side while its request is high, and taken by the core side only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.apb_ack_rdata"]
to = ["u_apb.read_data"]
reason = "held stable by the core side while its acknowledge is high, and taken by the APB side only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_regs.apb_ack_err"]
to = ["u_apb.error"]
reason = "held stable with the acknowledge, and taken after the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after floorplan and global placement"

# Shift mode keeps the functional budgets on the functional ports, timed
# against the 10 ns shift clocks.
[[timing.port]]
name = ["req_*", "rsp_*", "dsp_*"]
modes = ["shift"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.315]

[[timing.port]]
name = "l2_*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "eng_*"
modes = ["shift"]
input_ns = [0.0, 0.405]
output_ns = [0.0, 0.405]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan ports are timed against the clock of their chain, with 30% of its
# period outside the block, in both modes.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
