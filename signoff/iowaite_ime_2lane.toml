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

# The lane's timing views carry its own OCV (5% early and late on cells and wires, folded into every
# arc), so the top's constraints take the two lane instances at 1.0 and count that OCV once
[timing]
depth_derates = "the ime_aes_lane instances are hardened lanes whose timing views already carry the lane's 5% early and late derates on cells and wires; the top derates them at 1.0 so that their OCV counts once (runs/ocv-once.rst: views and flat timing agree within 2.1 ps on every lane pin)"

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

# The hardened AES lane, placed twice; its RTL stays among the design's files. Its layout is judged by the
# lane's own whole run (build/signoff/lane-full, on the same GDS), which the levels check reads.
[[macro]]
name = "ime_aes_lane"
lef = "$lane_views/ime_aes_lane.lef"
gds = "$lane_views/ime_aes_lane.gds"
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

# The block's chains 1 to 12 enter the lanes straight from their scan inputs, which the SDC bounds by a
# maximum delay and so counts as asynchronous. In functional mode scan_en holds every lane flop on its
# functional input, so nothing crosses there.
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_keystream.u_lane[*].scan_in"]
modes = ["func"]
reason = "scan inputs of the lanes' chains; scan_en is 0 in functional mode, so the lane flops never take them"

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

# The line rate goal of the limits reads the workload run at seed 1 alone. The bench also runs the workload
# at seed 3 and at seed 33, the worst of seeds 1 to 80 (run line-rate16), and the worst of the three is
# held to the same five cycles a line. The limits allow twelve runs of the bench.
[[goal]]
figure = "bench_max_line_cycles"
max = 5.0

# A metadata flush with lookups that miss and retry while it runs (design review row TL-9)
[[extra_bench]]
top = "ime_flush_traffic_tb"
files = ["tb/ime_ref_pkg.sv", "tb/ime_sched_model.sv", "tb/directed/ime_flush_traffic_tb.sv"]
plusargs = ["+seed=1"]
defines = { IME_LANES = "2" }

[[extra_bench]]
top = "ime_early_return_tb"
files = ["tb/ime_ref_pkg.sv", "tb/ime_sched_model.sv", "tb/directed/ime_early_return_tb.sv"]
plusargs = ["+seed=1"]
defines = { IME_LANES = "2" }

# Metadata fills held back at the scheduler: replays around a fill's completion, and the prefetch
# lead of a cold stream
[[extra_bench]]
top = "ime_held_fill_tb"
files = ["tb/ime_ref_pkg.sv", "tb/ime_sched_model.sv", "tb/directed/ime_held_fill_tb.sv"]
plusargs = ["+seed=1"]
defines = { IME_LANES = "2" }

# Faults: the serious functional cases of the design review and the faults of the two-lane RTL work, put
# back into the RTL one at a time, each caught by the bench run named at two lanes
[[fault]]
patch = "tests/faults/dr1_free_at_command.patch"
fails = "bench:run/test=hazard"

[[fault]]
patch = "tests/faults/dr2_stale_tag_entry.patch"
fails = "bench:run/test=miss"

[[fault]]
patch = "tests/faults/dr3_no_prefetch.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/faults/dr4_keystream_dropped.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/faults/dr5_check_before_hash.patch"
fails = "bench:run/test=short"

# Caught by the no-progress watchdog alone: a write merged into a draining line waits for good
[[fault]]
patch = "tests/faults/dr6_merge_while_draining.patch"
fails = "bench:run/test=hazard"

[[fault]]
patch = "tests/faults/dr7_merge_any_key.patch"
fails = "bench:run/test=hazard"

[[fault]]
patch = "tests/faults/dr8_counter_wrap.patch"
fails = "bench:run/test=miss"

[[fault]]
patch = "tests/faults/dr8_keys_kept.patch"
fails = "bench:run/test=reset"

# Caught by the no-progress watchdog alone: a merge read waits for good with 52 reads outstanding
[[fault]]
patch = "tests/faults/r2_1_merge_needs_read_slot.patch"
fails = "bench:run/test=hazard"

[[fault]]
patch = "tests/faults/r2_2_counter_read_only.patch"
fails = "bench:run/test=hazard"

[[fault]]
patch = "tests/faults/r2_3_flush_skips_dirty.patch"
fails = "bench:run/test=reset"

# Caught by the no-progress watchdog alone: the read and the line merged after it wait for each other
[[fault]]
patch = "tests/faults/r2_4_merge_after_read.patch"
fails = "bench:run/test=hazard"

[[fault]]
patch = "tests/faults/r2_5_no_lost_write_mark.patch"
fails = "bench:run/test=miss"

[[fault]]
patch = "tests/faults/m7_no_same_set_hold.patch"
fails = "bench:run/test=miss"

# Caught by the no-progress watchdog alone: misses use up the issue credits and no replay launches
[[fault]]
patch = "tests/faults/m8_miss_keeps_credit.patch"
fails = "bench:run/test=miss"

# Since the lookup hold, two fills of one set no longer evict each other for good, and the
# bench's miss run passes with this fault. The directed testbench times the jobs that wait for
# those fills, and a lost line costs them a second fetch.
[[fault]]
name = "m9_no_fill_protection"
build = "patch -s -p1 < tests/faults/m9_no_fill_protection.patch"
command = "make directed DIRECTED_LANES=2 DIRECTED_BENCHES=fill_protect"
says = "fill wait:"

# A replay that finds its fill already complete, and a prefetch depth below three lines, show only
# with a fill held back, which the directed testbench does and the bench does not
[[fault]]
name = "m9_replay_waits_for_fill"
build = "patch -s -p1 < tests/faults/m9_replay_waits_for_fill.patch"
command = "make directed DIRECTED_LANES=2 DIRECTED_BENCHES=held_fill"
says = "replay wait: read of"

[[fault]]
patch = "tests/faults/m10_fill_passes_write_back.patch"
fails = "bench:run/test=miss"

[[fault]]
patch = "tests/faults/m1_drain_not_held.patch"
fails = "bench:run/test=hazard"

[[fault]]
patch = "tests/faults/tl4_release_over_hold.patch"
fails = "bench:run/test=short"

[[fault]]
patch = "tests/faults/lr2_alloc_live_match.patch"
fails = "bench:run/test=miss"

[[fault]]
patch = "tests/faults/lr2_beat_queue_next_only.patch"
# Caught by the no-progress watchdog alone: traffic stops with write lines that never finish, and no
# check of data or order fails first. Since the lookup hold the hazard run ends at two lanes with the
# fault planted, and the workload run stops (run top2-signoff11).
fails = "bench:run/test=workload"

[[fault]]
name = "tl7_prefetch_two_deep"
build = "patch -s -p1 < tests/faults/tl7_prefetch_two_deep.patch"
command = "make directed DIRECTED_LANES=2 DIRECTED_BENCHES=held_fill"
says = "prefetch lead: stream entered metadata line"

# Caught by the no-progress watchdog alone: the fill of a third slot never ends, and no check of data or
# order fails first at seed 1
[[fault]]
patch = "tests/faults/tl7_third_fill_id_dropped.patch"
fails = "bench:run/test=workload"

# With the late direct fills no bench run catches it (cold stream 5.12 at seed 1 and 5.34 at seed 3
# against 5.75, run faults6). The cold-stream testbench does, with every metadata fill at 200 cycles:
# the stream enters a metadata line before the second line after it was fetched.
[[fault]]
name = "tl7_two_fill_slots"
build = "patch -s -p1 < tests/faults/tl7_two_fill_slots.patch"
command = "make directed DIRECTED_LANES=2 DIRECTED_BENCHES=cold_stream"
says = "cold stream lead: stream entered metadata line"

# With the late direct fills the locked bench's cold stream no longer catches it (5.34 at seed 1 and
# 5.41 at seed 3 against 5.75, run faults6). The held-fill testbench's prefetch lead does: the stream
# enters a metadata line before the line after it was fetched.
[[fault]]
name = "tl7_stream_next_line_only"
build = "patch -s -p1 < tests/faults/tl7_stream_next_line_only.patch"
command = "make directed DIRECTED_LANES=2 DIRECTED_BENCHES=held_fill"
says = "prefetch lead: stream entered metadata line"

[[fault]]
patch = "tests/faults/lr3_pad_write_with_release.patch"
fails = "bench:run/test=hazard"

# With the late direct fills no bench run catches it (cold stream 5.53 at seed 1 and 5.46 at seed 3
# against 5.75, run faults6). The release testbench does: a release that meets a younger read's pad
# write takes 7 cycles instead of 6.
[[fault]]
name = "lr3_release_behind_pad"
build = "patch -s -p1 < tests/faults/lr3_release_behind_pad.patch"
command = "make directed DIRECTED_LANES=2 DIRECTED_BENCHES=release_pad"
says = "cycles from last beat east to first beat west"

# Since misses start fills during a flush walk, retrying jobs no longer book the ports in every cycle,
# and the flush with retrying misses passes with this fault. What is left of the patience is the victim
# choice that waits for a set kept busy: a directed testbench reads around a stream of refused writes on
# one set, which the bench check does not run, so the fault is judged by the project's own command
[[fault]]
name = "tl9_probe_port_no_patience"
build = "patch -s -p1 < tests/faults/tl9_probe_port_no_patience.patch"
command = "make directed DIRECTED_LANES=2 DIRECTED_BENCHES=port_patience"
says = "DIRECTED port_patience_lanes2 FAIL"

# Traffic stops behind a write line opened too early. On the RTL of 3ef23d8 the workload run passes with
# the fault and the hazard run stops, STATUS.idle never setting after its traffic (run top2-signoff15)
[[fault]]
patch = "tests/faults/lr4_beat_queue_scan_four.patch"
fails = "bench:run/test=hazard"

[[fault]]
patch = "tests/faults/lr4_fill_direct_over_reservations.patch"
fails = "bench:run/test=miss"

[[fault]]
patch = "tests/faults/lr5_fill_late_from_boundary.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/faults/lr5_late_fill_over_reservations.patch"
fails = "bench:run/test=miss"
