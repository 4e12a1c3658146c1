# =============================================================================
# repair.tcl: timing repair after placement and after the clock tree
# =============================================================================

# Usage:
#   POST_DETAIL_PLACE_TCL:  repair_placed $setup_margin_ps
#   POST_CTS_TCL:           repair_clocked $sdc_file
#
# Both repair at every corner that the session holds (CORNERS = slow fast).

# ----------------------------------------------------------------------------
# After detailed placement: setup only, with ideal clocks
# ----------------------------------------------------------------------------
# Hold waits for the clock tree, since ideal clocks show no skew.
proc repair_placed {setup_margin} {
  log_cmd estimate_parasitics -placement
  log_cmd repair_timing -setup -setup_margin $setup_margin -repair_tns 100 \
    -skip_last_gasp -verbose
  log_cmd detailed_placement
  log_cmd optimize_mirroring
  log_cmd check_placement -verbose
  log_cmd estimate_parasitics -placement
  report_worst_slack -max -digits 1
  report_tns -digits 1
}

# ----------------------------------------------------------------------------
# After the clock tree: the SDC again, then setup and hold
# ----------------------------------------------------------------------------
# Port budgets count from the mean clock arrival at the registers, which
# exists only once the tree is built. The SDC is read again with
# clock_tree_built set, so that at_mean_arrival names a reference pin.
proc repair_clocked {sdc_file} {
  set ::clock_tree_built 1
  log_cmd read_sdc $sdc_file
  log_cmd estimate_parasitics -placement
  repair_timing_helper
  log_cmd detailed_placement
  log_cmd check_placement -verbose
  log_cmd estimate_parasitics -placement
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}
