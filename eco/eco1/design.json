{
  "top": "eq_slice",
  "files": [
    "build/eco1/src/rtl/eq_pkg.sv",
    "build/eco1/src/rtl/acs.sv",
    "build/eco1/src/rtl/add_prefix.sv",
    "build/eco1/src/rtl/ahb_slave.sv",
    "build/eco1/src/rtl/bmu.sv",
    "build/eco1/src/rtl/cg_icg.sv",
    "build/eco1/src/rtl/core_regs.sv",
    "build/eco1/src/rtl/eq_slice.sv",
    "build/eco1/src/rtl/fe_interp.sv",
    "build/eco1/src/rtl/ffe.sv",
    "build/eco1/src/rtl/framing.sv",
    "build/eco1/src/rtl/min_state.sv",
    "build/eco1/src/rtl/modulo_less.sv",
    "build/eco1/src/rtl/mul_8x10.sv",
    "build/eco1/src/rtl/reset_sync.sv",
    "build/eco1/src/rtl/reverse_buffer.sv",
    "build/eco1/src/rtl/round_sat.sv",
    "build/eco1/src/rtl/squarer.sv",
    "build/eco1/src/rtl/sram_128x64.sv",
    "build/eco1/src/rtl/sram_64x21.sv",
    "build/eco1/src/rtl/sync_2ff.sv",
    "build/eco1/src/rtl/traceback.sv"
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
      "build/eco1/src/tb/eq_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=sustained10g-abortwrites +hclk_offset_ns=2.371",
      "+test=gaps-abort-runctl-abort_table-abort_stop +hclk_offset_ns=1.618",
      "+test=modechange-payload10g-test_mode +hclk_offset_ns=3.113",
      "+test=regs-coef-ahb_rules-busy_drain-ctrl_unused-abort_refused +hclk_offset_ns=2.9",
      "+test=corereset-core_reset-abort_resets",
      "+test=core_reset +hclk_offset_ns=2.777 +core_step_ns=1.13",
      "+test=fabric_reset-reset_handshake +watchdog_us=2000",
      "+test=fabric_reset +traffic=sustained10g +hclk_offset_ns=1.291 +seed=7",
      "+test=stress50-stress10-abortwrites +hclk_offset_ns=0.77 +seed=3",
      "+test=workload-sustained10g-stress50-stress10-abortwrites-abort_stop +period_ns=1.25 +hclk_offset_ns=2.371 +seed=5",
      "+test=gaps-abort-runctl-modechange-payload10g-regs-coef-corereset-core_reset-test_mode-abort_table-abort_stop-ctrl_unused-abort_refused-abort_resets +period_ns=1.25 +hclk_offset_ns=0.437 +watchdog_us=3000"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/model/eq_model.py",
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
