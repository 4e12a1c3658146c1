# =============================================================================
# post_cts.tcl: tile clock balance and repair after the clock tree
# =============================================================================

source $::env(FLOW_COMMON)/clock_balance.tcl
source $::env(FLOW_COMMON)/repair.tcl

# -----------------------------------------------------------------------------
# Branch balance
# -----------------------------------------------------------------------------
# The tree builder pads the pin gate's branch and the ungated registers with
# seven delay buffers each, to meet the two gating levels of the rest, and
# overshoots by one: run 3 had the 408 pin registers 20 ps (fast) and 34 ps
# (slow) after the mean. A branch loses delay buffers while it stays no
# earlier than 5 ps before the mean.
clock_balance {} -5

# -----------------------------------------------------------------------------
# Hold cells
# -----------------------------------------------------------------------------
# The kit's delay cells, which the platform bars with every *xp* cell, give
# 12 to 34 ps at the fast corner in the area of one BUFx2 to BUFx4. Hold
# repair and the input port buffers use them.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
unset_dont_use $hold_cells

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# The pin registers' hold rests on their port buffers: see repair_input_hold.
repair_clocked $::env(LEVEL_SDC) [list repair_input_hold \
  {feed_data* feed_addr* feed_valid rst_n} $::env(HOLD_SLACK_MARGIN) $hold_cells]
