# =============================================================================
# post_floorplan.tcl: top scan swap after floorplan
# =============================================================================

# The four reset synchronizers keep their asynchronous flops, which have no
# scan twin, out of the chains.
source $::env(FLOW_COMMON)/scan_swap.tcl
scan_swap $::env(SCAN_ENABLE_PORT) {DFFASRHQN*}
