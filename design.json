{
  "top": "scorpius_ce",
  "files": [
    "rtl/sce_math_pkg.sv",
    "rtl/sce_clock_gate.sv",
    "rtl/sce_clock_mux.sv",
    "rtl/sce_sync.sv",
    "rtl/sce_reset_sync.sv",
    "rtl/sce_sram.sv",
    "rtl/sce_sram_group.sv",
    "rtl/sce_regs_core.sv",
    "rtl/sce_regs.sv",
    "rtl/sce_bist_port.sv",
    "rtl/sce_bist.sv",
    "rtl/sce_pilot.sv",
    "rtl/sce_tracker.sv",
    "rtl/sce_doppler.sv",
    "rtl/sce_slope.sv",
    "rtl/sce_interp.sv",
    "rtl/sce_ici.sv",
    "rtl/sce_align.sv",
    "rtl/scorpius_ce.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.51, "target_ns": 8.51},
    {"port": "hclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "scorpius_ce_tb",
    "files": ["tb/sce_ahb_master.sv", "tb/scorpius_ce_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mode4k",
      "+test=config_change",
      "+test=truncated",
      "+test=registers",
      "+test=bist",
      "+test=reset_core +seed=1",
      "+test=reset_fabric +seed=2",
      "+test=reset_both +seed=3",
      "+test=restart_noise",
      "+test=static_noise",
      "+test=numeric_edges"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sce_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/scorpius_ce_func.sdc"]},
  "goal": {"figure": "bench_output_rate_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
