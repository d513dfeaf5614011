kind = "block"
kit = "asap7"

# one position per tile: twice the estimate of 18,000 cells (half of the two-position tile's 36,000)
cells = 36000

# 1.0% of the 3% rail budget stays inside the tile
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# power taken on the bench's workload, functional mode, typical corner
[power]
mode = "func"
corner = "TT"
workload = "test=workload,seed=1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.010, 0.022]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]
