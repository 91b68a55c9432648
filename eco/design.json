{
  "top": "bernina_cse",
  "files": [
    "build/eco/src/rtl/cse_pkg.sv",
    "build/eco/src/rtl/cse_clock_gate.sv",
    "build/eco/src/rtl/cse_sram_64x256.sv",
    "build/eco/src/rtl/cse_sram_256x64.sv",
    "build/eco/src/rtl/cse_rf_128x64.sv",
    "build/eco/src/rtl/cse_stage_buffer.sv",
    "build/eco/src/rtl/cse_save_mover.sv",
    "build/eco/src/rtl/cse_restore_mover.sv",
    "build/eco/src/rtl/cse_qdt.sv",
    "build/eco/src/rtl/cse_save_lists.sv",
    "build/eco/src/rtl/cse_switch_ctx.sv",
    "build/eco/src/rtl/cse_drain_ctrl.sv",
    "build/eco/src/rtl/cse_unit_remap.sv",
    "build/eco/src/rtl/cse_resume_arb.sv",
    "build/eco/src/rtl/cse_axil_slave.sv",
    "build/eco/src/rtl/cse_regs.sv",
    "build/eco/src/rtl/bernina_cse.sv"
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
    "files": ["build/eco/src/tb/cse_tb_pkg.sv", "build/eco/src/tb/cse_ref_model.sv",
              "build/eco/src/tb/cse_tb_agents.sv", "build/eco/src/tb/bernina_cse_tb.sv"],
    "inc": ["build/eco/src/tb"],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=reset_core", "+test=reset_axi +axi_skew_ps=30",
                 "+test=credit_reset,late_cancel", "+test=errors", "+test=review_save,review_resume", "+test=remap,reentry,reset_axi_phase", "+test=cases", "+test=sweep",
                 "+test=random +seed=1", "+test=random +seed=2 +races",
                 "+test=random +seed=3 +races"]
  },
  "spec": "build/eco/src/doc/interface.rst",
  "model": "build/eco/src/tb/cse_ref_model.sv",
  "macros": ["fakeram7_64x256", "fakeram_256x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_save_lines_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
