include = "signoff/fhl_lane_eco1.limits.toml"
design = "designs/fhl_lane_eco1.json"

[files]
synth = "build/fhl_lane_eco1/synth.v"
def = "build/fhl_lane_eco1/final.def"
gds = "build/fhl_lane_eco1/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fhl_lane.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/fhl_lane.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[macro]]
name = "fakeram_256x128"
model = ["build/eco1/src/tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco1/src/tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the eight chains stitched after the first global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released by the lane's two-stage synchronizer"

# lane port budgets, counted from the mean clock arrival: the second set, from
# flat timing of the array (constraints/fhl_lane.sdc gives the same figures)
# the entry for every port is the loosest of the groups' budgets, since a named entry can only tighten it
[[timing.port]]
name = "*"
input_ns = [0.0, 0.20]
output_ns = [0.0, 0.16]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "mac_*"
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.49]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "iq_*"
input_ns = [0.0, 0.20]
output_ns = [0.0, 0.64]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "hub_*"
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.16]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "sym_*"
input_ns = [0.0, 0.24]
output_ns = [0.0, 0.24]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "cap_*"
input_ns = [0.0, 0.71]
output_ns = [0.0, 0.64]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# release 1.2: lane-r7 with the change that flow/fhl_lane/eco1.tcl adds
[frozen]
start = "build/fhl_lane/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_lane_regs.count[14].value*"]
reason = "the netlist and its logic change by the counter DL_CPLANE_LOST, its read and event logic and the rewired pending_number selects; the new cells and their wires change the base layers; the 32 flops of the new counter (excepted) join existing leaf nets of the clock tree, and fill and decap cells were removed only where a new cell stands (eco1_fill_removed.txt of the change's stage lists each)"

# targets of the change: nothing moved, at most twice the 209 cells that synthesis of the change alone gives
# (build/fhl_lane_eco1/reports/delta_results.txt), and the rerouted nets counted
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 418

[[goal]]
figure = "nets_rerouted"
