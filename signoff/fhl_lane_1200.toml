# the 1,200 MHz grade of the lane, on the same layout as signoff/fhl_lane.toml
include = "signoff/fhl_lane_1200.limits.toml"
design = "designs/fhl_lane_1200.json"

# the build folder, which a trial sets with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/fhl_lane/synth.v"
def = "$build/fhl_lane/final.def"
gds = "$build/fhl_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fhl_lane.sdc"]
vars = { SIGNOFF_MODE = "func", CORE_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/fhl_lane.sdc"]
vars = { SIGNOFF_MODE = "shift", CORE_PERIOD_PS = "833" }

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
reason = "scan flops are swapped in and the eight chains stitched after the first global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released by the lane's two-stage synchronizer"

# lane port budgets of the 1,200 MHz grade, counted from the mean clock arrival
# (constraints/fhl_lane.sdc gives the same figures at CORE_PERIOD_PS 833)
# the entry for every port is the loosest of the groups' budgets, since a named entry can only tighten it
[[timing.port]]
name = "*"
input_ns = [0.0, 0.190]
output_ns = [0.0, 0.050]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "mac_*"
input_ns = [0.0, 0.460]
output_ns = [0.0, 0.430]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "iq_*"
input_ns = [0.0, 0.260]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "hub_*"
input_ns = [0.0, 0.210]
output_ns = [0.0, 0.050]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "sym_*"
input_ns = [0.0, 0.190]
output_ns = [0.0, 0.190]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "cap_*"
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.550]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10
