# =============================================================================
# post_floorplan.tcl: tile scan swap after floorplan
# =============================================================================

source $::env(FLOW_COMMON)/scan_swap.tcl
scan_swap $::env(SCAN_ENABLE_PORT)
