# =============================================================================
# post_global_place.tcl: tile scan chains, stitched by location
# =============================================================================

source $::env(FLOW_COMMON)/scan_stitch.tcl
scan_stitch $::env(SCAN_CHAINS) $::env(REPORTS_DIR)/scan_chains.txt
