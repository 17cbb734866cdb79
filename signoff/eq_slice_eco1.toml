# ===========================================================================
# eq_slice_eco1.toml : sign-off configuration of ECO 1 on release 2.0
# ===========================================================================

include = ["signoff/eq_slice_eco1.limits.toml"]
design  = "eco/eco1/design.json"
patience = 4

[vars]
variant = "eco1"

[files]
synth = "build/flow/results/asap7/eq_slice/eco1_synth/1_2_yosys.v"
odb   = "build/flow/results/asap7/eq_slice/$variant/6_final.odb"
gds   = "build/flow/results/asap7/eq_slice/$variant/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/eq_slice.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/eq_slice.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# Macros
[[macro]]
name  = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram7_64x21"
model = ["sim/fakeram7_64x21.sv"]

# The 2.0 testbench as locked, on the patched RTL
[[extra_bench]]
top       = "eq_slice_tb"
files     = ["tb/eq_slice_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=workload"]

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps flops for scan flops after floorplan and stitches the chains after global placement"

# ECO 1 is metal-only on the 2.0 database as run R22 built it
[frozen]
start  = "build/flow/results/asap7/eq_slice/eco/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the supply mesh above M7 carries no signal, and the ECO changes only the signal wiring of the nets that it touches"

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
