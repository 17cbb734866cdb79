# ===========================================================================
# eq_slice.toml : sign-off configuration of the equalizer slice
# ===========================================================================

include = "signoff/eq_slice.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/eq_slice/base/1_synth.v"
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
