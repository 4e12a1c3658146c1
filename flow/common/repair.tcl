# =============================================================================
# repair.tcl: timing repair after placement and after the clock tree
# =============================================================================

# Usage:
#   POST_DETAIL_PLACE_TCL:  repair_placed $setup_margin_ps
#   POST_CTS_TCL:           repair_clocked $sdc_file ?before_repair?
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
# before_repair is a script run between that and the repair.
proc repair_clocked {sdc_file {before_repair {}}} {
  set ::clock_tree_built 1
  log_cmd read_sdc $sdc_file
  log_cmd estimate_parasitics -placement
  uplevel #0 $before_repair
  repair_timing_helper
  log_cmd detailed_placement
  log_cmd check_placement -verbose
  log_cmd estimate_parasitics -placement
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

# ----------------------------------------------------------------------------
# Input ports: delay cells as port buffers
# ----------------------------------------------------------------------------
# Usage, after the SDC is read with the tree built, ahead of repair_clocked:
#   repair_input_hold {feed_data* feed_addr*} 10 {HB1xp67_ASAP7_75t_R ...}
#
# A pin register fed straight from its port buffer takes the input's -min
# budget against the whole insertion delay with both derates, and fails hold
# by about one delay cell. Where the port buffer is the register's only
# driver, the buffer itself becomes the smallest of the cells, in the order
# given, that leaves hold slack of at least margin_ps at every corner. This
# takes the place of one inserted hold buffer per pin register.
proc repair_input_hold {ports margin_ps cells} {
  set db      [ord::get_db]
  set swapped 0
  set short   0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set matched [lmap pattern $ports {
      if {[string match $pattern [$bterm getName]]} { set pattern } else continue
    }]
    set net [$bterm getNet]
    if {![llength $matched] || $net eq "NULL"} continue
    set loads [lmap iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { set iterm } else continue
    }]
    if {[llength $loads] != 1} continue
    set buffer [[lindex $loads 0] getInst]
    if {![regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} continue

    set output [get_pins "[$buffer getName]/Y"]
    if {[get_property $output slack_min] >= $margin_ps} continue
    foreach cell $cells {
      $buffer swapMaster [$db findMaster $cell]
      if {[get_property $output slack_min] >= $margin_ps} break
    }
    incr swapped
    if {[get_property $output slack_min] < $margin_ps} {
      incr short
    }
  }
  # The swaps bypass the resizer, whose parasitics then need a new estimate.
  estimate_parasitics -placement
  utl::info FLW 781 "repair_input_hold: $swapped port buffers now delay cells, $short still under ${margin_ps} ps"
}
