# ===========================================================================
# eq_slice_eco1.toml : sign-off configuration of ECO 1 on release 2.0
# ===========================================================================

include = ["signoff/eq_slice_eco1.limits.toml", "signoff/eq_slice.feed.toml", "signoff/eq_slice.common.toml"]
design  = "eco/eco1/design.json"
patience = 4

[vars]
variant = "eco1"

[files]
synth = "build/flow/results/asap7/eq_slice/eco1_synth/1_2_yosys.v"
odb   = "build/flow/results/asap7/eq_slice/$variant/6_final.odb"
gds   = "build/flow/results/asap7/eq_slice/$variant/6_final.gds"

# The 2.0 testbench as locked, with its own runs, on the patched RTL. Its
# register case reads and writes 0x020 and expects ERROR, which ABORT
# answers with OKAY, so the runs take that case as the patched model
# generates it (tests/cases/eco1/regs), through the bench's case names.
[[extra_bench]]
top       = "eq_slice_tb"
files     = ["tb/eq_slice_tb.sv"]
timescale = "1ns/1ps"
plusargs  = [
  "+test=workload",
  "+test=sustained10g +hclk_offset_ns=2.371",
  "+test=gaps-abort-runctl +hclk_offset_ns=1.618",
  "+test=modechange-payload10g-test_mode +hclk_offset_ns=3.113",
  "+test=eco1/regs-coef-ahb_rules-busy_drain +hclk_offset_ns=2.9",
  "+test=corereset-core_reset",
  "+test=core_reset +hclk_offset_ns=2.777 +core_step_ns=1.13",
  "+test=fabric_reset-reset_handshake +watchdog_us=2000",
  "+test=fabric_reset +traffic=sustained10g +hclk_offset_ns=1.291 +seed=7",
  "+test=stress50-stress10 +hclk_offset_ns=0.77 +seed=3",
  "+test=workload-sustained10g-stress50-stress10 +period_ns=1.25 +hclk_offset_ns=2.371 +seed=5",
  "+test=gaps-abort-runctl-modechange-payload10g-eco1/regs-coef-corereset-core_reset-test_mode +period_ns=1.25 +hclk_offset_ns=0.437 +watchdog_us=3000",
]

# ECO 1 is metal-only on the 2.0 database as run R22 built it
[frozen]
start  = "build/flow/results/asap7/eq_slice/eco/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "the ECO routes its nets on M2 to M4 and removes 2.0 wires of the nets that it touches up to M5, so the layers from V5 up keep the masks of 2.0"

# Own targets of the ECO
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# 29 new nets of the spare gates, 26 nets of 2.0 that gave up or took a pin
# and the tie nets of the 7 spare groups used
[[goal]]
figure = "nets_rerouted"
max = 62

# Hand-off views of release 2.1 kept in the repository, rebuilt by make
# eco1-views
[[rebuilt]]
committed = "views/eco1/eq_slice.lef"
built     = "build/views_eco1/eq_slice.lef"

[[rebuilt]]
committed = "views/eco1/eq_slice_*.lib"
built     = "build/views_eco1/eq_slice_*.lib"
