# eq_slice_eco1: the specification's limits, those of eq_slice for the ECO on release 2.0

kind = "block"
kit = "asap7"
cells = 100000                     # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3

# Clocks by mode
# Release 2.0 speed grade: clk at 1.0 GHz (the 800 MHz grade is 1.25 ns)
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets, functional mode
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "phase*"
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = "dec_*"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 2.0]

# Drive and load on every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
# Stated figures at 800 MHz (1.5 and 0.6 mW), scaled by 1.25 to 1.0 GHz
macro_mw.fakeram7_128x64 = 1.875
macro_mw.fakeram7_64x21 = 0.75

# Throughput, from the bench's FIGURE lines
[[goal]]
figure = "bench_symbols_per_cycle_50g"
min = 2.0

[[goal]]
figure = "bench_symbols_per_cycle_10g"
min = 1.0

# Outline at 54% starting utilization and 1.4:1: release 1.1 gives 14,363 um2
# of die; the 2.0 netlist may grow by its pipeline registers and repair,
# up to about 10%, and its outline is derived from it at 54%
[[goal]]
figure = "die_area_um2"
min = 13800
max = 15800
