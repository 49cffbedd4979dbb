# Hesdin-SCE block limits, as the specification sets them

kind = "block"
kit = "asap7"

# Ceiling at twice the 50,000-cell estimate
cells = 100000

[limits]
ir_drop_pct = 3

# Signals and supplies stay on M1-M7, M8-M9 carry the top's grid
[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 2.5

# Clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.7778
uncertainty_ns = [0.008, 0.050]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

# Port budgets in func mode, one figure per interface in both directions
[[timing.port]]
name = "strm_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "chal_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "axil_*"
modes = ["func"]
input_ns = [0.0, 0.890]
output_ns = [0.0, 0.890]

# One slice within 11,000 cycles at four lanes, challenge waits excluded
[[goal]]
figure = "bench_slice_cycles"
max = 11000

# Outline frozen at RTL freeze: die 207.954 x 218.160 um
[[goal]]
figure = "die_area_um2"
max = 45368
