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

# A metadata flush with lookups that miss and retry while it runs (design review row TL-9)
[[extra_bench]]
top = "ime_flush_traffic_tb"
files = ["tb/ime_ref_pkg.sv", "tb/ime_sched_model.sv", "tb/directed/ime_flush_traffic_tb.sv"]
plusargs = ["+seed=1"]

[[extra_bench]]
top = "ime_early_return_tb"
files = ["tb/ime_ref_pkg.sv", "tb/ime_sched_model.sv", "tb/directed/ime_early_return_tb.sv"]
plusargs = ["+seed=1"]

# Metadata fills held back at the scheduler: replays around a fill's completion, and the prefetch
# lead of a cold stream
[[extra_bench]]
top = "ime_held_fill_tb"
files = ["tb/ime_ref_pkg.sv", "tb/ime_sched_model.sv", "tb/directed/ime_held_fill_tb.sv"]
plusargs = ["+seed=1"]

# Faults: the serious functional cases of the design review put back into the RTL, each caught by the
# bench run that sends the case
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

[[fault]]
patch = "tests/faults/r2_1_merge_needs_read_slot.patch"
fails = "bench:run/test=hazard"

[[fault]]
patch = "tests/faults/r2_2_counter_read_only.patch"
fails = "bench:run/test=hazard"

[[fault]]
patch = "tests/faults/r2_3_flush_skips_dirty.patch"
fails = "bench:run/test=reset"

[[fault]]
patch = "tests/faults/r2_4_merge_after_read.patch"
fails = "bench:run/test=hazard"

[[fault]]
patch = "tests/faults/r2_5_no_lost_write_mark.patch"
fails = "bench:run/test=miss"

[[fault]]
patch = "tests/faults/m7_no_same_set_hold.patch"
fails = "bench:run/test=miss"

[[fault]]
patch = "tests/faults/m8_miss_keeps_credit.patch"
fails = "bench:run/test=miss"

# Since the lookup hold, two fills of one set no longer evict each other for good, and the
# bench's miss run passes with this fault. The directed testbench times the jobs that wait for
# those fills, and a lost line costs them a second fetch.
[[fault]]
name = "m9_no_fill_protection"
build = "patch -s -p1 < tests/faults/m9_no_fill_protection.patch"
command = "make directed DIRECTED_LANES=1 DIRECTED_BENCHES=fill_protect"
says = "fill wait:"

# The bench's hazard run stops with this fault only by its end-of-run idle check. The directed
# testbench holds a fill back and sees the replay that waits past its fill.
[[fault]]
name = "m9_replay_waits_for_fill"
build = "patch -s -p1 < tests/faults/m9_replay_waits_for_fill.patch"
command = "make directed DIRECTED_LANES=1 DIRECTED_BENCHES=held_fill"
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
# Caught by the no-progress watchdog alone, and no check of data or order sees it
fails = "bench:run/test=miss"

[[fault]]
patch = "tests/faults/lr4_fill_direct_over_reservations.patch"
fails = "bench:run/test=miss"

# Faults of the project's own checks: each bad input from tests/cases put in place of the layout or
# RTL in sign-off's copy, where the check must fail with that figure
[[fault]]
name = "clock_gating_low"
build = "cp tests/cases/clock_gating_low.v build/flow/final.v"
command = "make check-clock-gating CHECK_DB=build/flow/final.v"
says = "CHECK clock-gating FAIL 66.67"
needs = ["build/flow/final.v"]

[[fault]]
name = "vt_high"
build = "cp tests/cases/vt_high.v build/flow/final.v"
command = "make check-vt CHECK_DB=build/flow/final.v"
says = "CHECK vt FAIL 42.86"
needs = ["build/flow/final.v"]

[[fault]]
name = "utilization_wide"
build = "cp tests/cases/utilization_wide.def build/flow/floorplan.def"
command = "make check-utilization"
says = "CHECK utilization FAIL 0.06/0.6240"
needs = ["build/flow/floorplan.def"]

[[fault]]
name = "scan_enable_cut"
build = "make scan-enable-cut && cp build/checks/scan_enable_cut.odb build/flow/final.odb"
command = "make check-scan-shift CHECK_DB=build/flow/final.odb"
says = "CHECK scan-shift FAIL 1 0"
needs = ["build/flow/final.odb"]

[[fault]]
name = "reset_x_credit_unreset"
build = "patch -s -p1 -d rtl < tests/cases/reset_x_credit_unreset.patch"
command = "make check-reset-x"
says = "sched_rdata_credit is X"

# Since misses start fills during a flush walk, retrying jobs no longer book the ports in every cycle,
# and the flush with retrying misses passes with this fault. What is left of the patience is the victim
# choice that waits for a set kept busy: a directed testbench reads around a stream of refused writes on
# one set, which the bench check does not run, so the fault is judged by the project's own command
[[fault]]
name = "tl9_probe_port_no_patience"
build = "patch -s -p1 < tests/faults/tl9_probe_port_no_patience.patch"
command = "make directed DIRECTED_LANES=1 DIRECTED_BENCHES=port_patience"
says = "DIRECTED port_patience_lanes1 FAIL"
