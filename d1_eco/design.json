{
  "top": "samphire_pue",
  "files": [
    "build/eco/src/rtl/samphire_pkg.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/sync_cell.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/sram_512x64.sv",
    "build/eco/src/rtl/sram_512x32.sv",
    "build/eco/src/rtl/ingress_fifo.sv",
    "build/eco/src/rtl/config_regs.sv",
    "build/eco/src/rtl/step_control.sv",
    "build/eco/src/rtl/cost_unit.sv",
    "build/eco/src/rtl/recurrence_step.sv",
    "build/eco/src/rtl/forward_pass.sv",
    "build/eco/src/rtl/row_buffer.sv",
    "build/eco/src/rtl/reverse_pass.sv",
    "build/eco/src/rtl/topdown_pass.sv",
    "build/eco/src/rtl/decision_unit.sv",
    "build/eco/src/rtl/relabel_vote.sv",
    "build/eco/src/rtl/relabel_stage.sv",
    "build/eco/src/rtl/egress.sv",
    "build/eco/src/rtl/mem_test.sv",
    "build/eco/src/rtl/samphire_pue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "readout_clk",
      "period_ns": 9.0,
      "target_ns": 9.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "readout_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "samphire_pue_tb",
    "files": [
      "build/eco/src/tb/samphire_model_pkg.sv",
      "build/eco/src/tb/samphire_pue_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +readout_period_ns=9",
      "+test=latency_stalls +readout_period_ns=9",
      "+test=resets +readout_period_ns=9",
      "+test=malformed +readout_period_ns=9",
      "+test=config +readout_period_ns=9",
      "+test=memtest +readout_period_ns=9",
      "+test=memtest_early_fall +readout_period_ns=9",
      "+test=eco_extremes +readout_period_ns=9",
      "+test=random +seed=1 +readout_period_ns=9",
      "+test=random +seed=2 +readout_period_ns=10",
      "+test=noconfig +readout_period_ns=9",
      "+test=fast_readout +readout_period_ns=6"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/tb/samphire_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/d1.mk",
    "sdc": [
      "constraints/samphire_pue.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_clock",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
