kind = "block"
kit = "asap7"
cells = 53000

[limits]
ir_drop_pct = 1.0

[timing]
max_delay_ns = 0.833

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# the assumed SRAM power scales with the clock: 3.0 and 1.5 mW at 1.0 GHz
[power]
macro_mw.fakeram_256x128 = 3.6
macro_mw.fakeram_256x64 = 1.8

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# the lane keeps its outline at the faster clock: 53% utilization of cells and macros over the core
[[goal]]
figure = "die_area_um2"
min = 32900
max = 33500
