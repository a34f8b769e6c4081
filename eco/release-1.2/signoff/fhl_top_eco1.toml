include = ["signoff/fhl_top_eco1.limits.toml", "signoff/fhl_top.power.toml"]
design = "designs/fhl_top_eco1.json"
patience = 3

[files]
synth = "build/fhl_top/synth.v"
def = "build/fhl_top_eco1/final.def"
gds = "build/fhl_top_eco1/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fhl_top.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/fhl_top.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[macro]]
name = "fhl_lane"
lef = "build/fhl_lane_eco1/views/fhl_lane.lef"
gds = "build/fhl_lane_eco1/final.gds"
lib = { slow = "build/fhl_lane_eco1/views/fhl_lane_ss.lib", typical = "build/fhl_lane_eco1/views/fhl_lane_tt.lib", fast = "build/fhl_lane_eco1/views/fhl_lane_ff.lib" }
report = "build/signoff/fhl_lane_eco1/report.json"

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
reason = "scan flops are swapped in and the top's four chains stitched after the first global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ctrl_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released by two-stage synchronizers"

# ports that the specification gives no budget: clocks, resets, test controls,
# and the functional ports in shift mode
[[timing.port]]
name = "*"
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a top scan chain passes from the ctrl_clk flops to the core_clk flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_hub.req_level", "u_reg_hub.ack_level"]
reason = "the request and acknowledge levels of the register hub, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_strip_reset_sync.stage2_n"]
modes = ["func"]
reason = "the core reset clears the control half of the hub through a synchronizer that times assertion as well as release"

[[crossing]]
scheme = "qualified"
from = ["u_reg_hub.req_addr", "u_reg_hub.req_we", "u_reg_hub.req_wdata", "u_reg_hub.req_tag"]
reason = "request fields, held from before the request level toggles until its acknowledge, captured on the synchronized request level"

[[crossing]]
scheme = "qualified"
from = ["u_reg_hub.ack_rdata"]
reason = "read data, held from before the acknowledge level toggles, captured on the synchronized acknowledge level"

# release 1.2: top-r10 with the changed lane's views and the hold cells that flow/fhl_top/eco1.tcl adds
[frozen]
start = "build/fhl_top/final.def"
keep = ["ports", "logic", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the netlist gains hold cells at the ends under the hold target, which change the base layers with their wires; fill and decap cells were removed only where a hold cell stands (eco1_fill_removed.txt of the change's stage lists each)"

# targets of the change: nothing moved or removed, and the added cells and rerouted nets counted
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"

[[goal]]
figure = "nets_rerouted"
