{
  "top": "eq_slice",
  "files": [
    "rtl/eq_pkg.sv",
    "rtl/acs.sv",
    "rtl/add_prefix.sv",
    "rtl/ahb_slave.sv",
    "rtl/bmu.sv",
    "rtl/cg_icg.sv",
    "rtl/core_regs.sv",
    "rtl/eq_slice.sv",
    "rtl/fe_interp.sv",
    "rtl/ffe.sv",
    "rtl/framing.sv",
    "rtl/min_state.sv",
    "rtl/modulo_less.sv",
    "rtl/mul_8x10.sv",
    "rtl/reset_sync.sv",
    "rtl/reverse_buffer.sv",
    "rtl/round_sat.sv",
    "rtl/squarer.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_64x21.sv",
    "rtl/sync_2ff.sv",
    "rtl/traceback.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "eq_slice_tb",
    "files": [
      "tb/eq_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=sustained10g +hclk_offset_ns=2.371",
      "+test=gaps-abort-runctl +hclk_offset_ns=1.618",
      "+test=modechange-payload10g-test_mode +hclk_offset_ns=3.113",
      "+test=regs-coef-ahb_rules-busy_drain +hclk_offset_ns=2.9",
      "+test=corereset-core_reset",
      "+test=core_reset +hclk_offset_ns=2.777 +core_step_ns=1.13",
      "+test=fabric_reset-reset_handshake +watchdog_us=2000",
      "+test=fabric_reset +traffic=sustained10g +hclk_offset_ns=1.291 +seed=7",
      "+test=stress50-stress10 +hclk_offset_ns=0.77 +seed=3",
      "+test=workload-sustained10g-stress50-stress10 +period_ns=1.25 +hclk_offset_ns=2.371 +seed=5",
      "+test=gaps-abort-runctl-modechange-payload10g-regs-coef-corereset-core_reset-test_mode +period_ns=1.25 +hclk_offset_ns=0.437 +watchdog_us=3000"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/eq_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_64x21"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/eq_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle_50g",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
