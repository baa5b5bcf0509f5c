# Sign-off configuration of the AES lane ime_aes_lane, hardened once and placed twice by the two-lane top
include = "signoff/ime_aes_lane.limits.toml"
design = "designs/ime_aes_lane.json"

[files]
synth = "build/lane/flow/synth.v"
def = "build/lane/flow/final.def"
gds = "build/lane/flow/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/ime_aes_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ime_aes_lane_shift.sdc"]

# Port budgets: the top's share of each boundary stage, from the mean clock arrival at the registers.
# Inputs come from the keystream's registers through the key addition and basis change, results go
# to its output select and basis change. The top's own cells drive every port.
[[timing.port]]
name = ["in_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["done_*"]
modes = ["func"]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# SRAM models for the top's bench, which tests the lane where it stands
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.sv"]

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the six chains stitched after global placement"

# Power: the lane's share of the top's workload at two lanes, over the bench's measurement window
[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
