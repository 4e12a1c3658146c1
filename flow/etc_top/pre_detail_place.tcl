# =============================================================================
# pre_detail_place.tcl: cells into the spine before legalization
# =============================================================================

# The resizer's buffers since global placement join the same rule.
source $::env(FLOW_LEVEL)/spine_cells.tcl
spine_cells
