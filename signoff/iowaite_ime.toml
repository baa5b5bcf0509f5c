# Sign-off configuration of iowaite_ime (one flat level)
include = "signoff/iowaite_ime.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/iowaite_ime_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iowaite_ime_shift.sdc"]

# SRAM macros: the kit ships typical views only; two of them ship no model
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

# Netlist structure
[[allow]]
what = "unread_input"
names = ["fe_wdata_last"]
reason = "the block counts the two beats of each write itself; the front end's last flag is part of its port and unread"

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after global placement"

# Power: the workload run's measurement window, and 1.5 mW per macro for IR, since the macro views
# carry no power data
[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
macro_mw.fakeram_256x128 = 1.5
macro_mw.fakeram7_128x64 = 1.5
macro_mw.fakeram7_64x256 = 1.5
macro_mw.fakeram_32x46 = 1.5
