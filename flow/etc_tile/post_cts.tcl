# =============================================================================
# post_cts.tcl: tile repair after the clock tree
# =============================================================================

source $::env(FLOW_COMMON)/repair.tcl
repair_clocked $::env(LEVEL_SDC)
