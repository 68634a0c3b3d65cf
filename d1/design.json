{
  "top": "samphire_pue",
  "files": [
    "rtl/samphire_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_512x32.sv",
    "rtl/ingress_fifo.sv",
    "rtl/config_regs.sv",
    "rtl/step_control.sv",
    "rtl/cost_unit.sv",
    "rtl/recurrence_step.sv",
    "rtl/forward_pass.sv",
    "rtl/row_buffer.sv",
    "rtl/reverse_pass.sv",
    "rtl/topdown_pass.sv",
    "rtl/decision_unit.sv",
    "rtl/relabel_vote.sv",
    "rtl/relabel_stage.sv",
    "rtl/egress.sv",
    "rtl/mem_test.sv",
    "rtl/samphire_pue.sv"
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
      "tb/samphire_model_pkg.sv",
      "tb/samphire_pue_tb.sv"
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
      "+test=extremes +readout_period_ns=9",
      "+test=random +seed=1 +readout_period_ns=9",
      "+test=random +seed=2 +readout_period_ns=10",
      "+test=noconfig +readout_period_ns=9",
      "+test=fast_readout +readout_period_ns=6"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/samphire_model_pkg.sv",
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
