# ==============================================================================
# etc_tile.toml: sign-off configuration of the encoder tile
# ==============================================================================

include = "signoff/etc_tile.limits.toml"
design  = "designs/etc_tile.json"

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
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched by the project's own odb scripts after floorplan and global placement"
