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
