# ==============================================================================
# etc_top.toml: sign-off configuration of the encoder block
# ==============================================================================

include = "signoff/etc_top.limits.toml"
design  = "design.json"
patience = 4

[vars]
test = "workload"

# ------------------------------------------------------------------------------
# Built files
# ------------------------------------------------------------------------------
[files]
synth = "build/flow/etc_top/results/asap7/etc_top/base/1_2_yosys.v"
odb   = "build/flow/etc_top/results/asap7/etc_top/base/6_final.odb"
gds   = "build/flow/etc_top/results/asap7/etc_top/base/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/etc_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/etc_top.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "etc_tile"
lef  = "build/flow/etc_tile/abstract/etc_tile.lef"
gds  = "build/flow/etc_tile/results/asap7/etc_tile/base/6_final.gds"
lib  = { slow = "build/flow/etc_tile/abstract/etc_tile_slow.lib", typical = "build/flow/etc_tile/abstract/etc_tile_typ.lib", fast = "build/flow/etc_tile/abstract/etc_tile_fast.lib" }

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched by the project's own odb scripts after floorplan and global placement"

# ------------------------------------------------------------------------------
# Port budgets in the other mode
# ------------------------------------------------------------------------------
# The specification gives the data ports their budgets in func and the scan
# ports theirs in shift. The block's SDC keeps every budget in both modes, so
# that no port is left unconstrained; these entries repeat the specification's
# figures for the mode that it leaves open.
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "m_blk_*"
modes = ["shift"]
input_ns = [0.0, 0.460]
output_ns = [0.0, 0.460]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# The clocks and the asynchronous resets have no budget, only the driver.
[[timing.port]]
name = "clk_core"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "pclk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_core_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "presetn"
driver = "BUFx2_ASAP7_75t_R"

# ------------------------------------------------------------------------------
# Supply for static drop
# ------------------------------------------------------------------------------
# The GPU's bump field: VDD bumps on a 50 um grid at (25 + 50i, 25 + 50j) um
# and VSS bumps offset by 25 um, each under a 16 um pad. The pad covers three
# M9 straps of its net, 6 um apart (flow/etc_top/pdn.tcl), and feeds each at
# three points 6 um apart. Points are listed for the die of 436.752 x 204.93 um.
[power]
workload = "+test=$test"
sources.VDD = [
  ["M9", 19.0, 19.0], ["M9", 19.0, 25.0], ["M9", 19.0, 31.0],
  ["M9", 25.0, 19.0], ["M9", 25.0, 25.0], ["M9", 25.0, 31.0],
  ["M9", 31.0, 19.0], ["M9", 31.0, 25.0], ["M9", 31.0, 31.0],
  ["M9", 19.0, 69.0], ["M9", 19.0, 75.0], ["M9", 19.0, 81.0],
  ["M9", 25.0, 69.0], ["M9", 25.0, 75.0], ["M9", 25.0, 81.0],
  ["M9", 31.0, 69.0], ["M9", 31.0, 75.0], ["M9", 31.0, 81.0],
  ["M9", 19.0, 119.0], ["M9", 19.0, 125.0], ["M9", 19.0, 131.0],
  ["M9", 25.0, 119.0], ["M9", 25.0, 125.0], ["M9", 25.0, 131.0],
  ["M9", 31.0, 119.0], ["M9", 31.0, 125.0], ["M9", 31.0, 131.0],
  ["M9", 19.0, 169.0], ["M9", 19.0, 175.0], ["M9", 19.0, 181.0],
  ["M9", 25.0, 169.0], ["M9", 25.0, 175.0], ["M9", 25.0, 181.0],
  ["M9", 31.0, 169.0], ["M9", 31.0, 175.0], ["M9", 31.0, 181.0],
  ["M9", 69.0, 19.0], ["M9", 69.0, 25.0], ["M9", 69.0, 31.0],
  ["M9", 75.0, 19.0], ["M9", 75.0, 25.0], ["M9", 75.0, 31.0],
  ["M9", 81.0, 19.0], ["M9", 81.0, 25.0], ["M9", 81.0, 31.0],
  ["M9", 69.0, 69.0], ["M9", 69.0, 75.0], ["M9", 69.0, 81.0],
  ["M9", 75.0, 69.0], ["M9", 75.0, 75.0], ["M9", 75.0, 81.0],
  ["M9", 81.0, 69.0], ["M9", 81.0, 75.0], ["M9", 81.0, 81.0],
  ["M9", 69.0, 119.0], ["M9", 69.0, 125.0], ["M9", 69.0, 131.0],
  ["M9", 75.0, 119.0], ["M9", 75.0, 125.0], ["M9", 75.0, 131.0],
  ["M9", 81.0, 119.0], ["M9", 81.0, 125.0], ["M9", 81.0, 131.0],
  ["M9", 69.0, 169.0], ["M9", 69.0, 175.0], ["M9", 69.0, 181.0],
  ["M9", 75.0, 169.0], ["M9", 75.0, 175.0], ["M9", 75.0, 181.0],
  ["M9", 81.0, 169.0], ["M9", 81.0, 175.0], ["M9", 81.0, 181.0],
  ["M9", 119.0, 19.0], ["M9", 119.0, 25.0], ["M9", 119.0, 31.0],
  ["M9", 125.0, 19.0], ["M9", 125.0, 25.0], ["M9", 125.0, 31.0],
  ["M9", 131.0, 19.0], ["M9", 131.0, 25.0], ["M9", 131.0, 31.0],
  ["M9", 119.0, 69.0], ["M9", 119.0, 75.0], ["M9", 119.0, 81.0],
  ["M9", 125.0, 69.0], ["M9", 125.0, 75.0], ["M9", 125.0, 81.0],
  ["M9", 131.0, 69.0], ["M9", 131.0, 75.0], ["M9", 131.0, 81.0],
  ["M9", 119.0, 119.0], ["M9", 119.0, 125.0], ["M9", 119.0, 131.0],
  ["M9", 125.0, 119.0], ["M9", 125.0, 125.0], ["M9", 125.0, 131.0],
  ["M9", 131.0, 119.0], ["M9", 131.0, 125.0], ["M9", 131.0, 131.0],
  ["M9", 119.0, 169.0], ["M9", 119.0, 175.0], ["M9", 119.0, 181.0],
  ["M9", 125.0, 169.0], ["M9", 125.0, 175.0], ["M9", 125.0, 181.0],
  ["M9", 131.0, 169.0], ["M9", 131.0, 175.0], ["M9", 131.0, 181.0],
  ["M9", 169.0, 19.0], ["M9", 169.0, 25.0], ["M9", 169.0, 31.0],
  ["M9", 175.0, 19.0], ["M9", 175.0, 25.0], ["M9", 175.0, 31.0],
  ["M9", 181.0, 19.0], ["M9", 181.0, 25.0], ["M9", 181.0, 31.0],
  ["M9", 169.0, 69.0], ["M9", 169.0, 75.0], ["M9", 169.0, 81.0],
  ["M9", 175.0, 69.0], ["M9", 175.0, 75.0], ["M9", 175.0, 81.0],
  ["M9", 181.0, 69.0], ["M9", 181.0, 75.0], ["M9", 181.0, 81.0],
  ["M9", 169.0, 119.0], ["M9", 169.0, 125.0], ["M9", 169.0, 131.0],
  ["M9", 175.0, 119.0], ["M9", 175.0, 125.0], ["M9", 175.0, 131.0],
  ["M9", 181.0, 119.0], ["M9", 181.0, 125.0], ["M9", 181.0, 131.0],
  ["M9", 169.0, 169.0], ["M9", 169.0, 175.0], ["M9", 169.0, 181.0],
  ["M9", 175.0, 169.0], ["M9", 175.0, 175.0], ["M9", 175.0, 181.0],
  ["M9", 181.0, 169.0], ["M9", 181.0, 175.0], ["M9", 181.0, 181.0],
  ["M9", 219.0, 19.0], ["M9", 219.0, 25.0], ["M9", 219.0, 31.0],
  ["M9", 225.0, 19.0], ["M9", 225.0, 25.0], ["M9", 225.0, 31.0],
  ["M9", 231.0, 19.0], ["M9", 231.0, 25.0], ["M9", 231.0, 31.0],
  ["M9", 219.0, 69.0], ["M9", 219.0, 75.0], ["M9", 219.0, 81.0],
  ["M9", 225.0, 69.0], ["M9", 225.0, 75.0], ["M9", 225.0, 81.0],
  ["M9", 231.0, 69.0], ["M9", 231.0, 75.0], ["M9", 231.0, 81.0],
  ["M9", 219.0, 119.0], ["M9", 219.0, 125.0], ["M9", 219.0, 131.0],
  ["M9", 225.0, 119.0], ["M9", 225.0, 125.0], ["M9", 225.0, 131.0],
  ["M9", 231.0, 119.0], ["M9", 231.0, 125.0], ["M9", 231.0, 131.0],
  ["M9", 219.0, 169.0], ["M9", 219.0, 175.0], ["M9", 219.0, 181.0],
  ["M9", 225.0, 169.0], ["M9", 225.0, 175.0], ["M9", 225.0, 181.0],
  ["M9", 231.0, 169.0], ["M9", 231.0, 175.0], ["M9", 231.0, 181.0],
  ["M9", 269.0, 19.0], ["M9", 269.0, 25.0], ["M9", 269.0, 31.0],
  ["M9", 275.0, 19.0], ["M9", 275.0, 25.0], ["M9", 275.0, 31.0],
  ["M9", 281.0, 19.0], ["M9", 281.0, 25.0], ["M9", 281.0, 31.0],
  ["M9", 269.0, 69.0], ["M9", 269.0, 75.0], ["M9", 269.0, 81.0],
  ["M9", 275.0, 69.0], ["M9", 275.0, 75.0], ["M9", 275.0, 81.0],
  ["M9", 281.0, 69.0], ["M9", 281.0, 75.0], ["M9", 281.0, 81.0],
  ["M9", 269.0, 119.0], ["M9", 269.0, 125.0], ["M9", 269.0, 131.0],
  ["M9", 275.0, 119.0], ["M9", 275.0, 125.0], ["M9", 275.0, 131.0],
  ["M9", 281.0, 119.0], ["M9", 281.0, 125.0], ["M9", 281.0, 131.0],
  ["M9", 269.0, 169.0], ["M9", 269.0, 175.0], ["M9", 269.0, 181.0],
  ["M9", 275.0, 169.0], ["M9", 275.0, 175.0], ["M9", 275.0, 181.0],
  ["M9", 281.0, 169.0], ["M9", 281.0, 175.0], ["M9", 281.0, 181.0],
  ["M9", 319.0, 19.0], ["M9", 319.0, 25.0], ["M9", 319.0, 31.0],
  ["M9", 325.0, 19.0], ["M9", 325.0, 25.0], ["M9", 325.0, 31.0],
  ["M9", 331.0, 19.0], ["M9", 331.0, 25.0], ["M9", 331.0, 31.0],
  ["M9", 319.0, 69.0], ["M9", 319.0, 75.0], ["M9", 319.0, 81.0],
  ["M9", 325.0, 69.0], ["M9", 325.0, 75.0], ["M9", 325.0, 81.0],
  ["M9", 331.0, 69.0], ["M9", 331.0, 75.0], ["M9", 331.0, 81.0],
  ["M9", 319.0, 119.0], ["M9", 319.0, 125.0], ["M9", 319.0, 131.0],
  ["M9", 325.0, 119.0], ["M9", 325.0, 125.0], ["M9", 325.0, 131.0],
  ["M9", 331.0, 119.0], ["M9", 331.0, 125.0], ["M9", 331.0, 131.0],
  ["M9", 319.0, 169.0], ["M9", 319.0, 175.0], ["M9", 319.0, 181.0],
  ["M9", 325.0, 169.0], ["M9", 325.0, 175.0], ["M9", 325.0, 181.0],
  ["M9", 331.0, 169.0], ["M9", 331.0, 175.0], ["M9", 331.0, 181.0],
  ["M9", 369.0, 19.0], ["M9", 369.0, 25.0], ["M9", 369.0, 31.0],
  ["M9", 375.0, 19.0], ["M9", 375.0, 25.0], ["M9", 375.0, 31.0],
  ["M9", 381.0, 19.0], ["M9", 381.0, 25.0], ["M9", 381.0, 31.0],
  ["M9", 369.0, 69.0], ["M9", 369.0, 75.0], ["M9", 369.0, 81.0],
  ["M9", 375.0, 69.0], ["M9", 375.0, 75.0], ["M9", 375.0, 81.0],
  ["M9", 381.0, 69.0], ["M9", 381.0, 75.0], ["M9", 381.0, 81.0],
  ["M9", 369.0, 119.0], ["M9", 369.0, 125.0], ["M9", 369.0, 131.0],
  ["M9", 375.0, 119.0], ["M9", 375.0, 125.0], ["M9", 375.0, 131.0],
  ["M9", 381.0, 119.0], ["M9", 381.0, 125.0], ["M9", 381.0, 131.0],
  ["M9", 369.0, 169.0], ["M9", 369.0, 175.0], ["M9", 369.0, 181.0],
  ["M9", 375.0, 169.0], ["M9", 375.0, 175.0], ["M9", 375.0, 181.0],
  ["M9", 381.0, 169.0], ["M9", 381.0, 175.0], ["M9", 381.0, 181.0],
  ["M9", 419.0, 19.0], ["M9", 419.0, 25.0], ["M9", 419.0, 31.0],
  ["M9", 425.0, 19.0], ["M9", 425.0, 25.0], ["M9", 425.0, 31.0],
  ["M9", 431.0, 19.0], ["M9", 431.0, 25.0], ["M9", 431.0, 31.0],
  ["M9", 419.0, 69.0], ["M9", 419.0, 75.0], ["M9", 419.0, 81.0],
  ["M9", 425.0, 69.0], ["M9", 425.0, 75.0], ["M9", 425.0, 81.0],
  ["M9", 431.0, 69.0], ["M9", 431.0, 75.0], ["M9", 431.0, 81.0],
  ["M9", 419.0, 119.0], ["M9", 419.0, 125.0], ["M9", 419.0, 131.0],
  ["M9", 425.0, 119.0], ["M9", 425.0, 125.0], ["M9", 425.0, 131.0],
  ["M9", 431.0, 119.0], ["M9", 431.0, 125.0], ["M9", 431.0, 131.0],
  ["M9", 419.0, 169.0], ["M9", 419.0, 175.0], ["M9", 419.0, 181.0],
  ["M9", 425.0, 169.0], ["M9", 425.0, 175.0], ["M9", 425.0, 181.0],
  ["M9", 431.0, 169.0], ["M9", 431.0, 175.0], ["M9", 431.0, 181.0],
]
sources.VSS = [
  ["M9", 44.0, 44.0], ["M9", 44.0, 50.0], ["M9", 44.0, 56.0],
  ["M9", 50.0, 44.0], ["M9", 50.0, 50.0], ["M9", 50.0, 56.0],
  ["M9", 56.0, 44.0], ["M9", 56.0, 50.0], ["M9", 56.0, 56.0],
  ["M9", 44.0, 94.0], ["M9", 44.0, 100.0], ["M9", 44.0, 106.0],
  ["M9", 50.0, 94.0], ["M9", 50.0, 100.0], ["M9", 50.0, 106.0],
  ["M9", 56.0, 94.0], ["M9", 56.0, 100.0], ["M9", 56.0, 106.0],
  ["M9", 44.0, 144.0], ["M9", 44.0, 150.0], ["M9", 44.0, 156.0],
  ["M9", 50.0, 144.0], ["M9", 50.0, 150.0], ["M9", 50.0, 156.0],
  ["M9", 56.0, 144.0], ["M9", 56.0, 150.0], ["M9", 56.0, 156.0],
  ["M9", 44.0, 194.0], ["M9", 44.0, 200.0], ["M9", 50.0, 194.0],
  ["M9", 50.0, 200.0], ["M9", 56.0, 194.0], ["M9", 56.0, 200.0],
  ["M9", 94.0, 44.0], ["M9", 94.0, 50.0], ["M9", 94.0, 56.0],
  ["M9", 100.0, 44.0], ["M9", 100.0, 50.0], ["M9", 100.0, 56.0],
  ["M9", 106.0, 44.0], ["M9", 106.0, 50.0], ["M9", 106.0, 56.0],
  ["M9", 94.0, 94.0], ["M9", 94.0, 100.0], ["M9", 94.0, 106.0],
  ["M9", 100.0, 94.0], ["M9", 100.0, 100.0], ["M9", 100.0, 106.0],
  ["M9", 106.0, 94.0], ["M9", 106.0, 100.0], ["M9", 106.0, 106.0],
  ["M9", 94.0, 144.0], ["M9", 94.0, 150.0], ["M9", 94.0, 156.0],
  ["M9", 100.0, 144.0], ["M9", 100.0, 150.0], ["M9", 100.0, 156.0],
  ["M9", 106.0, 144.0], ["M9", 106.0, 150.0], ["M9", 106.0, 156.0],
  ["M9", 94.0, 194.0], ["M9", 94.0, 200.0], ["M9", 100.0, 194.0],
  ["M9", 100.0, 200.0], ["M9", 106.0, 194.0], ["M9", 106.0, 200.0],
  ["M9", 144.0, 44.0], ["M9", 144.0, 50.0], ["M9", 144.0, 56.0],
  ["M9", 150.0, 44.0], ["M9", 150.0, 50.0], ["M9", 150.0, 56.0],
  ["M9", 156.0, 44.0], ["M9", 156.0, 50.0], ["M9", 156.0, 56.0],
  ["M9", 144.0, 94.0], ["M9", 144.0, 100.0], ["M9", 144.0, 106.0],
  ["M9", 150.0, 94.0], ["M9", 150.0, 100.0], ["M9", 150.0, 106.0],
  ["M9", 156.0, 94.0], ["M9", 156.0, 100.0], ["M9", 156.0, 106.0],
  ["M9", 144.0, 144.0], ["M9", 144.0, 150.0], ["M9", 144.0, 156.0],
  ["M9", 150.0, 144.0], ["M9", 150.0, 150.0], ["M9", 150.0, 156.0],
  ["M9", 156.0, 144.0], ["M9", 156.0, 150.0], ["M9", 156.0, 156.0],
  ["M9", 144.0, 194.0], ["M9", 144.0, 200.0], ["M9", 150.0, 194.0],
  ["M9", 150.0, 200.0], ["M9", 156.0, 194.0], ["M9", 156.0, 200.0],
  ["M9", 194.0, 44.0], ["M9", 194.0, 50.0], ["M9", 194.0, 56.0],
  ["M9", 200.0, 44.0], ["M9", 200.0, 50.0], ["M9", 200.0, 56.0],
  ["M9", 206.0, 44.0], ["M9", 206.0, 50.0], ["M9", 206.0, 56.0],
  ["M9", 194.0, 94.0], ["M9", 194.0, 100.0], ["M9", 194.0, 106.0],
  ["M9", 200.0, 94.0], ["M9", 200.0, 100.0], ["M9", 200.0, 106.0],
  ["M9", 206.0, 94.0], ["M9", 206.0, 100.0], ["M9", 206.0, 106.0],
  ["M9", 194.0, 144.0], ["M9", 194.0, 150.0], ["M9", 194.0, 156.0],
  ["M9", 200.0, 144.0], ["M9", 200.0, 150.0], ["M9", 200.0, 156.0],
  ["M9", 206.0, 144.0], ["M9", 206.0, 150.0], ["M9", 206.0, 156.0],
  ["M9", 194.0, 194.0], ["M9", 194.0, 200.0], ["M9", 200.0, 194.0],
  ["M9", 200.0, 200.0], ["M9", 206.0, 194.0], ["M9", 206.0, 200.0],
  ["M9", 244.0, 44.0], ["M9", 244.0, 50.0], ["M9", 244.0, 56.0],
  ["M9", 250.0, 44.0], ["M9", 250.0, 50.0], ["M9", 250.0, 56.0],
  ["M9", 256.0, 44.0], ["M9", 256.0, 50.0], ["M9", 256.0, 56.0],
  ["M9", 244.0, 94.0], ["M9", 244.0, 100.0], ["M9", 244.0, 106.0],
  ["M9", 250.0, 94.0], ["M9", 250.0, 100.0], ["M9", 250.0, 106.0],
  ["M9", 256.0, 94.0], ["M9", 256.0, 100.0], ["M9", 256.0, 106.0],
  ["M9", 244.0, 144.0], ["M9", 244.0, 150.0], ["M9", 244.0, 156.0],
  ["M9", 250.0, 144.0], ["M9", 250.0, 150.0], ["M9", 250.0, 156.0],
  ["M9", 256.0, 144.0], ["M9", 256.0, 150.0], ["M9", 256.0, 156.0],
  ["M9", 244.0, 194.0], ["M9", 244.0, 200.0], ["M9", 250.0, 194.0],
  ["M9", 250.0, 200.0], ["M9", 256.0, 194.0], ["M9", 256.0, 200.0],
  ["M9", 294.0, 44.0], ["M9", 294.0, 50.0], ["M9", 294.0, 56.0],
  ["M9", 300.0, 44.0], ["M9", 300.0, 50.0], ["M9", 300.0, 56.0],
  ["M9", 306.0, 44.0], ["M9", 306.0, 50.0], ["M9", 306.0, 56.0],
  ["M9", 294.0, 94.0], ["M9", 294.0, 100.0], ["M9", 294.0, 106.0],
  ["M9", 300.0, 94.0], ["M9", 300.0, 100.0], ["M9", 300.0, 106.0],
  ["M9", 306.0, 94.0], ["M9", 306.0, 100.0], ["M9", 306.0, 106.0],
  ["M9", 294.0, 144.0], ["M9", 294.0, 150.0], ["M9", 294.0, 156.0],
  ["M9", 300.0, 144.0], ["M9", 300.0, 150.0], ["M9", 300.0, 156.0],
  ["M9", 306.0, 144.0], ["M9", 306.0, 150.0], ["M9", 306.0, 156.0],
  ["M9", 294.0, 194.0], ["M9", 294.0, 200.0], ["M9", 300.0, 194.0],
  ["M9", 300.0, 200.0], ["M9", 306.0, 194.0], ["M9", 306.0, 200.0],
  ["M9", 344.0, 44.0], ["M9", 344.0, 50.0], ["M9", 344.0, 56.0],
  ["M9", 350.0, 44.0], ["M9", 350.0, 50.0], ["M9", 350.0, 56.0],
  ["M9", 356.0, 44.0], ["M9", 356.0, 50.0], ["M9", 356.0, 56.0],
  ["M9", 344.0, 94.0], ["M9", 344.0, 100.0], ["M9", 344.0, 106.0],
  ["M9", 350.0, 94.0], ["M9", 350.0, 100.0], ["M9", 350.0, 106.0],
  ["M9", 356.0, 94.0], ["M9", 356.0, 100.0], ["M9", 356.0, 106.0],
  ["M9", 344.0, 144.0], ["M9", 344.0, 150.0], ["M9", 344.0, 156.0],
  ["M9", 350.0, 144.0], ["M9", 350.0, 150.0], ["M9", 350.0, 156.0],
  ["M9", 356.0, 144.0], ["M9", 356.0, 150.0], ["M9", 356.0, 156.0],
  ["M9", 344.0, 194.0], ["M9", 344.0, 200.0], ["M9", 350.0, 194.0],
  ["M9", 350.0, 200.0], ["M9", 356.0, 194.0], ["M9", 356.0, 200.0],
  ["M9", 394.0, 44.0], ["M9", 394.0, 50.0], ["M9", 394.0, 56.0],
  ["M9", 400.0, 44.0], ["M9", 400.0, 50.0], ["M9", 400.0, 56.0],
  ["M9", 406.0, 44.0], ["M9", 406.0, 50.0], ["M9", 406.0, 56.0],
  ["M9", 394.0, 94.0], ["M9", 394.0, 100.0], ["M9", 394.0, 106.0],
  ["M9", 400.0, 94.0], ["M9", 400.0, 100.0], ["M9", 400.0, 106.0],
  ["M9", 406.0, 94.0], ["M9", 406.0, 100.0], ["M9", 406.0, 106.0],
  ["M9", 394.0, 144.0], ["M9", 394.0, 150.0], ["M9", 394.0, 156.0],
  ["M9", 400.0, 144.0], ["M9", 400.0, 150.0], ["M9", 400.0, 156.0],
  ["M9", 406.0, 144.0], ["M9", 406.0, 150.0], ["M9", 406.0, 156.0],
  ["M9", 394.0, 194.0], ["M9", 394.0, 200.0], ["M9", 400.0, 194.0],
  ["M9", 400.0, 200.0], ["M9", 406.0, 194.0], ["M9", 406.0, 200.0],
]
