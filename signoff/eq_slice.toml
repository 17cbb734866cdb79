# ===========================================================================
# eq_slice.toml : sign-off configuration of the equalizer slice
# ===========================================================================

include = ["signoff/eq_slice.limits.toml", "signoff/eq_slice.feed.toml", "signoff/eq_slice.common.toml"]
design  = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/eq_slice/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/eq_slice/eco/6_final.odb"
gds   = "build/flow/results/asap7/eq_slice/eco/6_final.gds"

# Hand-off views kept in the repository, rebuilt by make views
[[rebuilt]]
committed = "views/eq_slice.lef"
built     = "build/views/eq_slice.lef"

[[rebuilt]]
committed = "views/eq_slice_*.lib"
built     = "build/views/eq_slice_*.lib"
