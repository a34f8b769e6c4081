kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.833

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "ctrl_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# the neighbours' delays keep their share of the core period: 40% MAC, 50% IQ, 55% capture
[[timing.port]]
name = "mac_*"
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "iq_*"
modes = ["func"]
input_ns = [0.0, 0.417]
output_ns = [0.0, 0.417]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "cap_*"
modes = ["func"]
input_ns = [0.0, 0.458]
output_ns = [0.0, 0.458]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# the register port stays on its own 250 MHz clock
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[goal]]
figure = "bench_dl_prb_per_kcycle"
min = 500

[[goal]]
figure = "bench_ul_prb_per_kcycle"
min = 500

[[goal]]
figure = "bench_dl_latency_cycles"
max = 8

[[goal]]
figure = "bench_cap_latency_cycles"
min = 8
max = 8
