{
  "top": "bernina_cse",
  "files": [
    "rtl/cse_pkg.sv",
    "rtl/cse_clock_gate.sv",
    "rtl/cse_sram_64x256.sv",
    "rtl/cse_sram_256x64.sv",
    "rtl/cse_rf_128x64.sv",
    "rtl/cse_stage_buffer.sv",
    "rtl/cse_save_mover.sv",
    "rtl/cse_restore_mover.sv",
    "rtl/cse_qdt.sv",
    "rtl/cse_save_lists.sv",
    "rtl/cse_switch_ctx.sv",
    "rtl/cse_drain_ctrl.sv",
    "rtl/cse_resume_arb.sv",
    "rtl/cse_axil_slave.sv",
    "rtl/cse_regs.sv",
    "rtl/bernina_cse.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "axi_clk", "period_ns": 2.352, "target_ns": 2.352}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "bernina_cse_tb",
    "files": ["tb/cse_tb_pkg.sv", "tb/cse_ref_model.sv", "tb/cse_tb_agents.sv", "tb/bernina_cse_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=reset_core", "+test=reset_axi +axi_skew_ps=30",
                 "+test=credit_reset,late_cancel", "+test=errors", "+test=review_save,review_resume",
                 "+test=cases", "+test=sweep",
                 "+test=random +seed=1", "+test=random +seed=2 +races",
                 "+test=random +seed=3 +races", "+test=reentry,reset_axi_phase"]
  },
  "spec": "doc/interface.rst",
  "model": "tb/cse_ref_model.sv",
  "macros": ["fakeram7_64x256", "fakeram_256x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_save_lines_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
