{
  "top": "eq_slice",
  "files": [
    "rtl/eq_pkg.sv",
    "rtl/cg_icg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_64x21.sv",
    "rtl/framing.sv",
    "rtl/fe_interp.sv",
    "rtl/ffe.sv",
    "rtl/bmu.sv",
    "rtl/acs.sv",
    "rtl/traceback.sv",
    "rtl/core_regs.sv",
    "rtl/ahb_slave.sv",
    "rtl/eq_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "hclk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "eq_slice_tb",
    "files": ["tb/eq_slice_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/eq_model.py",
  "macros": ["fakeram7_128x64", "fakeram7_64x21"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/eq_slice.sdc"]},
  "goal": {"figure": "bench_symbols_per_cycle_50g", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
