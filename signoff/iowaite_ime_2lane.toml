# Sign-off configuration of iowaite_ime_2lane, the two-lane top with two hardened AES lanes
include = "signoff/iowaite_ime_2lane.limits.toml"
design = "designs/iowaite_ime_2lane.json"
patience = 3

# The lane's views, as its own flow publishes them
[vars]
lane_views = "build/lane/views"

[files]
synth = "build/top2/flow/synth.v"
def = "build/top2/flow/final.def"
gds = "build/top2/flow/final.gds"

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

# The hardened AES lane, placed twice; its RTL stays among the design's files
[[macro]]
name = "ime_aes_lane"
lef = "$lane_views/ime_aes_lane.lef"
gds = "$lane_views/ime_aes_lane.gds"
netlist = "$lane_views/ime_aes_lane.v"
lib = { SS = "$lane_views/ime_aes_lane_SS.lib", TT = "$lane_views/ime_aes_lane_TT.lib", FF = "$lane_views/ime_aes_lane_FF.lib" }

# Netlist structure
[[allow]]
what = "unread_input"
names = ["fe_wdata_last"]
reason = "the block counts the two beats of each write itself; the front end's last flag is part of its port and unread"

# Clock-domain crossings of the register port, and the two reset synchronizers
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.meta", "u_core_reset.held"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through two core_clk stages"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_port.u_handshake.u_reset_sync.meta", "u_reg_port.u_handshake.u_reset_sync.held"]
modes = ["func"]
reason = "register-port reset, asserted asynchronously and released through two reg_clk stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.u_handshake.request_q", "u_reg_port.u_handshake.u_reset_sync.held"]
to = ["u_reg_port.u_reg_sync.meta*"]
reason = "request level and reg_clk reset state into core_clk, two stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.done_q", "u_reg_port.reject_q", "u_core_reset.held"]
to = ["u_reg_port.u_handshake.u_core_sync.meta*"]
reason = "done, reject and core reset state into reg_clk, two stages"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_write", "u_reg_port.held_addr", "u_reg_port.held_wdata"]
to = ["u_reg_port.write_q", "u_reg_port.addr_q", "u_reg_port.wdata_q"]
reason = "loaded at the request's first reg_clk edge and held until the next request; the core takes them when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.rdata_q"]
to = ["reg_rdata"]
reason = "held in the core domain from done until the request falls; reg_rdata shows it only once the synchronized done has set the acknowledge"

# Scan: the top's own flops are swapped and stitched after placement into chain 0 and chains 13 to 31.
# Chains 1 to 12 run through the lanes, whose chains are stitched in the lane's own layout.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after global placement, at both levels"

# Power: the workload run's measurement window, and 1.5 mW per SRAM macro for IR, since the SRAM views
# carry no power data. Each lane counts with its own run's power.
[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
macro_mw.fakeram_256x128 = 1.5
macro_mw.fakeram7_128x64 = 1.5
macro_mw.fakeram7_64x256 = 1.5
macro_mw.fakeram_32x46 = 1.5
