# etc_tile: the specification's limits for the encoder tile, a hardened
# partition placed eight times in etc_top.
kind = "block"
kit = "asap7"
cells = 44000              # ceiling: twice the planned 22,000 cells of one tile

[limits]
ir_drop_pct = 1.0          # the tile's share of the 3% static drop per rail

[routing]
top_layer = "M6"           # tiles route on M1 to M6
top_supply_layer = "M6"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.925          # 1.08 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0           # 100 MHz scan shift
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "die_area_um2"    # outline at RTL freeze: 62% utilization after the scan swap gives 5,418 um2 with the core margin; row and site grid
max = 5450
