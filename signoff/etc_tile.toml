# ==============================================================================
# etc_tile.toml: sign-off configuration of the encoder tile
# ==============================================================================

include = ["signoff/etc_tile.limits.toml", "signoff/etc_tile.bumps.toml"]
design  = "designs/etc_tile.json"

# The bench run whose activity gives power: workload, quarter or idle
[vars]
test = "workload"

# ------------------------------------------------------------------------------
# Built files
# ------------------------------------------------------------------------------
[files]
synth = "build/flow/etc_tile/results/asap7/etc_tile/base/1_2_yosys.v"
odb   = "build/flow/etc_tile/results/asap7/etc_tile/base/6_final.odb"
gds   = "build/flow/etc_tile/results/asap7/etc_tile/base/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/etc_tile.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/etc_tile.sdc"]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# Derived from the top's column registers in constraints/etc_tile.sdc: 300 ps
# for the top's share of a cycle each way, and on the hold side 20 ps for
# inputs, the column register's clk to QN at FF less the interface skew.
[[timing.port]]
name     = "clk_core"
driver   = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "rst_n"
input_ns  = [0.02, 0.300]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "scan_en"
input_ns  = [0.02, 0.300]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "feed_valid"
input_ns  = [0.02, 0.300]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "feed_data*"
input_ns  = [0.02, 0.300]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "feed_addr*"
input_ns  = [0.02, 0.300]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "feed_ready"
output_ns = [0.0, 0.300]
load_ff   = 5.0

[[timing.port]]
name      = "res_*"
output_ns = [0.0, 0.300]
load_ff   = 5.0

[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.300]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.300]
load_ff   = 5.0

[[timing.port]]
name      = "scan_in*"          # the top's 2.0 ns at its north edge, plus the route across the die
modes     = ["shift"]
input_ns  = [0.0, 2.5]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 2.5]
load_ff   = 5.0

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched by the project's own odb scripts after floorplan and global placement"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
# The top's bench drives the tile as dut.u_tile0. The full-rate, quarter-rate
# and idle runs are selected with -D test=workload, quarter or idle.
#
# The top feeds the tile through the vias of its M7 straps on the tile's M6
# pins, so the drop inside the tile is measured from those vias. The straps'
# 10.8 um pitch puts the vias of each column of copies at its own offset.
# signoff/etc_tile.bumps.toml (make bumps) gives each net the vias of the
# column with its largest drop: VDD from u_tile7's column, VSS from u_tile4's.
[power]
workload = "+test=$test"
