{
  "top": "beq",
  "files": [
    "rtl/beq_clock_gate.v",
    "rtl/beq_sync2.v",
    "rtl/beq_reset_sync.v",
    "rtl/beq_sram_256x32.v",
    "rtl/beq_sram_256x64.v",
    "rtl/beq_bridge.v",
    "rtl/beq_regs.v",
    "rtl/beq_smp.v",
    "rtl/beq_hist.v",
    "rtl/beq_seq.v",
    "rtl/beq_dline.v",
    "rtl/beq_taps.v",
    "rtl/beq_fir.v",
    "rtl/beq_cordic.v",
    "rtl/beq_sine_table.v",
    "rtl/beq_slicer.v",
    "rtl/beq_err.v",
    "rtl/beq_lms.v",
    "rtl/beq_bank.v",
    "rtl/beq.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 6.944, "target_ns": 6.944},
    {"port": "cfg_clk", "period_ns": 27.778, "target_ns": 27.778}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "beq_tb",
    "files": ["tb/beq_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=modes",
      "+test=stall",
      "+test=toggle",
      "+test=short_dwells",
      "+test=steps",
      "+test=regs",
      "+test=core_reset +power_up=core_first +verilator+rand+reset+2",
      "+test=cfg_reset +power_up=cfg_first +verilator+rand+reset+2",
      "+test=reset_sweep +verilator+rand+reset+2",
      "+test=random",
      "+test=live_writes"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/beq_model.py",
  "macros": ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "cycles_per_symbol", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
