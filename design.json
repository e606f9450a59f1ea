{
  "top": "rake",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/age_arbiter.sv",
    "rtl/rx_front.sv",
    "rtl/ref_timer.sv",
    "rtl/finger.sv",
    "rtl/chan_est.sv",
    "rtl/weight_unit.sv",
    "rtl/deskew_bank.sv",
    "rtl/bank_adder.sv",
    "rtl/combiner.sv",
    "rtl/tpc_unit.sv",
    "rtl/cfg_regs.sv",
    "rtl/ahb_bridge.sv",
    "rtl/pass_through.sv",
    "rtl/rake.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.138, "target_ns": 8.138},
    {"port": "hclk", "period_ns": 12.5, "target_ns": 12.5}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "rake_tb",
    "files": ["tb/rake_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=partial",
      "+test=handover",
      "+test=window",
      "+test=schedule",
      "+test=resets",
      "+test=config",
      "+test=compressed",
      "+test=backpressure",
      "+test=tpc",
      "+test=core_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rake_model.py",
  "macros": ["RM_IHPSG13_1P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_symbol_cycles", "claimed": 128},
  "lineage": {"kind": "own", "documents": []}
}
