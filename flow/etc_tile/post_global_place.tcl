# =============================================================================
# post_global_place.tcl: tile scan chains, stitched by location
# =============================================================================

# Chains run gate by gate: in run 4, stitched by location alone, 1,106 of
# 2,973 hops crossed between two gates' branches and 304 of them took a hold
# cell.
source $::env(FLOW_COMMON)/scan_stitch.tcl
scan_stitch $::env(SCAN_CHAINS) $::env(REPORTS_DIR)/scan_chains.txt {} 1
