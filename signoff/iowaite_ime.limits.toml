# iowaite-ime: limits from the partition hand-off sheet
kind = "block"
kit = "asap7"
cells = 164000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Clocks: core 1.41 GHz, register clock 100 MHz, scan shift 100 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# Port budgets: west front end, east scheduler, south register port
[[timing.port]]
name = ["fe_*"]
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["sched_*"]
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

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

# Sustained line rate at the lane count built (one lane: a line every ten cycles), and read release,
# from the testbench
[[goal]]
figure = "bench_line_cycles"
max = 10.0

[[goal]]
figure = "bench_release_cycles"
max = 8

# Outline at the RTL freeze of the two-lane grade, whose RTL the one-lane block shares: its cells
# counted as scan flops (14,801 um2) and the 17 macros (14,224 um2) at 63% utilization, with the die
# 1.6 times taller than wide and the 2.16 um core margin (about 173.2 um x 277.1 um). The allowance
# above 47,998 um2 is for the site and row grid.
[[goal]]
figure = "die_area_um2"
max = 48050
