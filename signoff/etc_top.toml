# ==============================================================================
# etc_top.toml: sign-off configuration of the encoder block
# ==============================================================================

include = "signoff/etc_top.limits.toml"
design  = "design.json"
patience = 4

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
