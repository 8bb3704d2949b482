{
  "top": "trc",
  "files": [
    "rtl/trc_pkg.sv",
    "rtl/trc_sync.sv",
    "rtl/trc_clock_gate.sv",
    "rtl/trc_sram_256x128.sv",
    "rtl/trc_sram_256x64.sv",
    "rtl/trc_sram_64x256.sv",
    "rtl/trc_sram_64x28.sv",
    "rtl/trc_secded_enc.sv",
    "rtl/trc_secded_dec.sv",
    "rtl/trc_row_encode.sv",
    "rtl/trc_row_decode.sv",
    "rtl/trc_bank.sv",
    "rtl/trc_port_chain.sv",
    "rtl/trc_apb.sv",
    "rtl/trc_regs.sv",
    "rtl/trc_request.sv",
    "rtl/trc_tags.sv",
    "rtl/trc_scheduler.sv",
    "rtl/trc_engine_port.sv",
    "rtl/trc_fill.sv",
    "rtl/trc_writeback.sv",
    "rtl/trc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.9, "target_ns": 0.9},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "presetn", "active": "low", "sync": true}],
  "bench": {
    "top": "trc_tb",
    "files": ["tb/trc_ref_pkg.sv", "tb/trc_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=victim",
      "+test=evict",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=ecc",
      "+test=squash",
      "+test=flush",
      "+test=bypass",
      "+test=resets",
      "+test=conflict"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/trc_ref_pkg.sv",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_64x256", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/constraints/trc_func.sdc"]},
  "goal": {"figure": "bench_op_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Use-Based Register Caching with Decoupled Indexing"]}
}
