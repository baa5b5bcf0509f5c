# iowaite_ime_2lane layout settings, where they differ from the one-level block's (um unless named)

# Hardened lane
set lane_block $::env(LANE_BLOCK)
set lane_views $::env(LANE_VIEWS)

# Floorplan
# The die, not the core, is 1.6 times taller than wide. Utilization counts the standard cells of both
# levels, every flop as its scan twin, and the SRAMs, over the top's core.
# The closure's RTL grew the top's scan-counted cells to 11,597 um2, which the freeze's core filled to
# 64.15%, so the die is the largest that the area goal allows on the placement grid.
set die_aspect 1.6
set core_size {178.848 289.440}
set lane_cell_estimate 3500

# Lanes: side by side in the middle of the logic band, pin edges facing across a channel that holds the
# keystream's entry and output logic. The channel is not fenced, since the top's wires leave it over the
# lanes as well as through its ends.
set lane_channel 25.92
set lane_halo 2.16
set lane_key_clearance 2.16

# Power grid: M7 straps cross the lanes' M6 supply pins and feed them at every crossing
set lane_power_layer M6

# Routing: the lane keeps M1 to M5 and its M6 supply straps, so the top's wires cross it west to east on
# M6 and north to south on M7. A route more than lane_edge_reach inside a lane counts as crossing it.
set lane_edge_reach 1.0

# Scan: the lanes' chains, 1 to 12, are wired through them in the RTL; the top stitches its own flops into
# chain 0 (reg_clk) and chains 13 to 31, and those beyond 19 x 700 behind the lanes, up to
# lane_chain_room a chain (the lanes' 3,453 flops leave 124 free in each of their six chains)
set lane_chains {1 2 3 4 5 6 7 8 9 10 11 12}
set top_core_chains {13 14 15 16 17 18 19 20 21 22 23 24 25 26 27 28 29 30 31}
set lane_chain_room 100

# Placement
set place_modes {-timing_driven}
set reset_fence 8.0

# Clock tree
# Each lane's clock pin is fed by a chain of strong buffers from the tree net whose arrival leaves room
# for the chain. A stage of lane_clock_step um is taken as lane_clock_stage_ps at SS when the source is
# chosen, and the lane's tree delay is read from its timing model at lane_clock_slew.
set lane_clock_buffer BUFx16f_ASAP7_75t_L
set lane_clock_step 40
set lane_clock_stage_ps 18
set lane_clock_slew 20
set lane_clock_tolerance 8
set lane_clock_rounds 4

# Sizes of a lane's last chain buffer in the ECO, and the slew at SS that the lane's clock pin may see
set lane_chain_sizes {BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
  BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set lane_clock_slew_limit 50

# ECO: tree buffers above registers clocked later than late_branch_aim at SS grow a size at a time
set late_branch_aim 365
set late_branch_gain 1.0
set late_branch_levels 5
set late_branch_rounds 10
set late_branch_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
  BUFx24_ASAP7_75t_L}

# A register that launches an end within launch_move_slack of failing may move up the tree to no earlier
# than the mean less gate_launch_aim, which keeps 10 ps of the plan's 60 ps skew for the routed wires.
# Ends lost about 20 ps from the tree's estimates to global routing in the first layouts of the split
# clock gates.
set gate_launch_aim 20
set launch_move_slack 20

# Sign-off holds clock pins to 60 ps of slew at TT, which is about 80 ps at SS. The tree stage sizes its
# buffers for 60 ps at SS on estimated wires, leaving the rest for the routed ones.
set clock_slew_aim 60
set clock_slew_rounds 4

# The top's tree takes no BUFx4: its leaves came out 40 to 50 ps a stage at SS once routed, and the
# registers behind them up to 90 ps after the tree stage's estimate.
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# A clock gate with at most gate_direct_sinks registers, each within gate_direct_reach of it, drives
# them without buffers of the tree
set gate_direct_sinks 16
set gate_direct_reach 20

# IR drop at two-lane activity: the top's cells, each lane and each SRAM (mW), fed along the M7 straps
# every ir_source_step um. A lane draws what its own layout's IR run gives, and an SRAM the
# specification's 1.5 mW, since the SRAM views carry no power data.
set ir_top_power_mw 52
set ir_lane_power_mw 33.9
set ir_sram_power_mw 1.5
set ir_source_step 5.4

# ECO on the routed top: sign-off read hold at FF 4 ps below the flow (run top2-signoff3), so the top
# keeps a wider hold margin than the one-level block
set eco_hold_margin 10

# Shift mode's reset crossings are timed from the mean core clock arrival, which sign-off takes over
# both levels flat and the ECO over the top's registers alone: sign-off read it 6.2 ps later, and
# core_rst_n to u_core_sync.meta[0] missed by 0.8 ps where the ECO had left 9.5 (run top2-signoff8)
set eco_shift_setup_margin 25

# Buffers that delay an early port register's clock pin
set early_port_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
