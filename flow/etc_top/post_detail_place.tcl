# =============================================================================
# post_detail_place.tcl: top setup repair at placement
# =============================================================================

source $::env(FLOW_COMMON)/repair.tcl
repair_placed 0
