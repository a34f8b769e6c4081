# the 1,200 MHz grade of the top, on the same layout as signoff/fhl_top.toml
include = ["signoff/fhl_top_1200.limits.toml", "signoff/fhl_top.power.toml"]
design = "designs/fhl_top_1200.json"
patience = 3

# the build folder, which a trial sets with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/fhl_top/synth.v"
def = "$build/fhl_top/final.def"
gds = "$build/fhl_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fhl_top.sdc"]
vars = { SIGNOFF_MODE = "func", CORE_PERIOD_PS = "833", MAC_DELAY_PS = "333", IQ_DELAY_PS = "417", CAP_DELAY_PS = "458" }

[[mode]]
name = "shift"
sdc = ["constraints/fhl_top.sdc"]
vars = { SIGNOFF_MODE = "shift", CORE_PERIOD_PS = "833", MAC_DELAY_PS = "333", IQ_DELAY_PS = "417", CAP_DELAY_PS = "458" }

[[macro]]
name = "fhl_lane"
lef = "$build/fhl_lane/views/fhl_lane.lef"
gds = "$build/fhl_lane/final.gds"
lib = { slow = "$build/fhl_lane/views/fhl_lane_ss.lib", typical = "$build/fhl_lane/views/fhl_lane_tt.lib", fast = "$build/fhl_lane/views/fhl_lane_ff.lib" }
# the lane's whole run at this grade
report = "$build/signoff/fhl_lane_1200/report.json"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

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

[[crossing]]
scheme = "other"
from = ["scan_in"]
modes = ["func"]
reason = "with scan_en low every scan flop takes its functional input, so scan_in reaches no register in mission mode (Interfaces of the lane array, Scan); the four-state runs with scan_in unknown and the structural scan check show it"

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
