# ===========================================================================
# eq_slice.toml : sign-off configuration of the equalizer slice
# ===========================================================================

include = "signoff/eq_slice.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/eq_slice/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/eq_slice/base/6_final.odb"
gds   = "build/flow/results/asap7/eq_slice/base/6_final.gds"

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

# Port budgets that the specification leaves open. The scan ports carry 30%
# of their chain clock's period each way, and in shift mode the functional
# ports keep their functional budgets.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name      = "smp_*"
modes     = ["shift"]
input_ns  = [0.0, 0.45]

[[timing.port]]
name      = "phase*"
modes     = ["shift"]
input_ns  = [0.0, 0.55]

[[timing.port]]
name      = "dec_*"
modes     = ["shift"]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = "ahb_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = "hresetn"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
