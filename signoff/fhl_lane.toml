include = "signoff/fhl_lane.limits.toml"
design = "designs/fhl_lane.json"

[files]
synth = "build/fhl_lane/synth.v"
def = "build/fhl_lane/final.def"
gds = "build/fhl_lane/final.gds"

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
