# ==============================================================================
# etc_top.toml: sign-off configuration of the encoder block
# ==============================================================================

include = ["signoff/etc_top.limits.toml", "signoff/etc_top.bumps.toml"]
design  = "design.json"
patience = 4

[vars]
test = "workload"
# The flow variant whose results are judged, the ECO stage's by default:
# signoff run ... -D variant=NAME
variant = "eco_vt"

# ------------------------------------------------------------------------------
# Built files
# ------------------------------------------------------------------------------
[files]
synth = "build/flow/etc_top/results/asap7/etc_top/$variant/1_2_yosys.v"
odb   = "build/flow/etc_top/results/asap7/etc_top/$variant/6_final.odb"
gds   = "build/flow/etc_top/results/asap7/etc_top/$variant/6_final.gds"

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
# Unread inputs
# ------------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
          "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has bits 31:24: PITCH is bits 23:0 and CTRL bit 0 (the Sarcolite-ETC interface, register map), so writes drop them"

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------
# The specification, section 8.1: values cross only in the two toggle
# handshakes of etc_apb, each with held data. Each reset port reaches only
# the asynchronous pins of its etc_reset_sync pair (section 7.1).
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.u_control_link.request", "u_apb.u_control_link.request_seen",
          "u_apb.u_status_link.request", "u_apb.u_status_link.request_seen"]
reason = "request toggle and its acknowledge of each handshake, each into a two-flop etc_sync2 (the specification, section 8.1)"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.u_control_link.destination_data"]
to     = ["u_apb.config_enable", "u_apb.config_pitch", "u_apb.tlast_error"]
reason = "held control word, stable from its request toggle until the acknowledge returns; the core loads it on the synchronized toggle's edge (the specification, section 8.1)"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.u_status_link.destination_data"]
to     = ["u_apb.snapshot_blocks_out", "u_apb.snapshot_busy", "u_apb.snapshot_slots_full",
          "u_apb.snapshot_tlast_error", "u_apb.snapshot_tlast_errors"]
reason = "held status word, stable from its request toggle until the acknowledge returns; the APB side loads it on the synchronized toggle's edge (the specification, section 8.1)"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_core_reset_sync.rst_n", "u_core_reset_sync.stage1",
          "u_pclk_core_reset_sync.rst_n", "u_pclk_core_reset_sync.stage1"]
reason = "the core reset port reaches only the asynchronous pins of its two synchronizers, one a domain (the specification, section 7.1)"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_core_apb_reset_sync.rst_n", "u_core_apb_reset_sync.stage1",
          "u_pclk_reset_sync.rst_n", "u_pclk_reset_sync.stage1"]
reason = "the APB reset port reaches only the asynchronous pins of its two synchronizers, one a domain (the specification, section 7.1)"

[[crossing]]
scheme = "static"
modes  = ["func"]
from   = ["scan_in"]
to     = ["u_tile*.scan_in"]
reason = "scan data is unused in func, where scan_en holds every scan mux on D; shift times it against clk_core"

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
# and VSS bumps offset by 25 um, each under a 16 um pad over three M9 straps
# of its net, 6 um apart (flow/etc_top/pdn.tcl). The feed points are in
# signoff/etc_top.bumps.toml, which scripts/bump_sources.py writes from the
# die and the M9 straps of the database (make bumps).
[power]
workload = "+test=$test"
