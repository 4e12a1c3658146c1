# etc_top: the specification's limits for the Sarcolite-ETC block, which
# holds the stager, four SRAM banks, the feeder, the output queue, the APB
# port and eight etc_tile partitions.
kind = "block"
kit = "asap7"
cells = 26000              # ceiling: twice the planned 13,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0          # the top's share of the 3% static drop per rail, to the tiles' pins

[routing]
top_layer = "M7"           # signals up to M7; M8 and M9 carry power
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x128 = 2.5      # per SRAM, for IR analysis

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.925          # 1.08 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 5.0            # 200 MHz APB3 clock, asynchronous to clk_core
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0           # 100 MHz scan shift
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 10.0           # 100 MHz scan shift
uncertainty_ns = [0.008, 0.150]

[[timing.port]]
name = "s_axis_*"          # pixel input from the render back-end, west edge
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "m_blk_*"           # block output to the L2 write path, east edge
modes = ["func"]
input_ns = [0.0, 0.460]
output_ns = [0.0, 0.460]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "apb_*"             # APB3 control port on pclk, north edge
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_in*"          # scan data in, 100 MHz shift
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_out*"         # scan data out, 100 MHz shift
modes = ["shift"]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_pixels_per_cycle"   # FIGURE pixels_per_cycle: steady-state output rate, input always valid, output always ready
min = 0.5                           # 540 Mpixel/s at 1.08 GHz

[[goal]]
figure = "die_area_um2"    # outline at RTL freeze: 56% utilization (top cells, banks and tile outlines over the core) gives 95,210 um2 with the core margin
max = 95300
