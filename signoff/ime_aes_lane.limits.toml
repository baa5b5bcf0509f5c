# AES lane, hardened once and placed twice in the two-lane grade: limits from the partition
# hand-off sheet, with the block's layers and IR budget shared out
# The lane keeps M7 free for the top's grid, and takes 1.0% of the 3% static IR budget. Its port
# budgets follow the top's floorplan and are set in its configuration.
kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# The lane's clock is core_clk: 1.41 GHz, and 100 MHz in scan shift
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]
