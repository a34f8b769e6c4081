kind = "block"
kit = "asap7"
cells = 53000

[limits]
ir_drop_pct = 1.0

[timing]
max_delay_ns = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 1.5

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# lane outline at 53% utilization of cells and macros over the core, from the netlist of the RTL freeze
[[goal]]
figure = "die_area_um2"
min = 32900
max = 33500
