# =============================================================================
# timing_report.tcl: worst paths of one database at one corner
# =============================================================================

# Usage:
#   in a hook, with parasitics estimated:  timing_report $file $title slow max
#   through flow.mk:  make flow-<level>-timing-<stem> CORNERS=slow
#
# The report holds the worst slack and TNS, a table of the five worst
# endpoints (start, end, slack, logic depth) and the five worst paths in
# full. Setup is read at the slow corner, hold at the fast one. Through
# flow.mk the database is loaded with the SDC of its stage and placement
# parasitics, at the one corner that CORNERS names.

# -----------------------------------------------------------------------------
# Logic depth of a path: combinational cells between the two registers
# -----------------------------------------------------------------------------
proc timing_logic_depth {path_end} {
  set depth 0
  foreach point [lrange [get_property $path_end points] 1 end] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    if {[get_property $pin lib_pin_name] in {Q QN}} continue
    incr depth
  }
  return $depth
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
proc timing_report {file title corner side} {
  set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 10000 \
               -unique_paths_to_endpoint -sort_by_slack]
  set worst 0.0
  set total 0.0
  foreach path_end $paths {
    set slack [get_property $path_end slack]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }

  set out [open $file w]
  puts $out "$title, [expr {$side eq "max" ? "setup" : "hold"}] at $corner"
  puts $out [format "worst slack  %.1f ps" [get_property [lindex $paths 0] slack]]
  puts $out [format "TNS          %.1f ps over %d endpoints" $total \
    [llength [lmap p $paths {if {[get_property $p slack] < 0} {set p} else continue}]]]
  puts $out ""
  puts $out [format "%-8s %-5s  %-58s %s" slack depth startpoint endpoint]
  foreach path_end [lrange $paths 0 4] {
    puts $out [format "%-8.1f %-5d  %-58s %s" \
      [get_property $path_end slack] [timing_logic_depth $path_end] \
      [get_full_name [get_property $path_end startpoint]] \
      [get_full_name [get_property $path_end endpoint]]]
  }
  close $out

  report_checks -path_delay $side -scenes $corner -group_path_count 5 -unique_paths_to_endpoint \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $file
  utl::info FLW 761 "timing_report: $file"
}

# -----------------------------------------------------------------------------
# One database through flow.mk
# -----------------------------------------------------------------------------
if {[info exists ::env(REPORT_DB)]} {
  source $::env(SCRIPTS_DIR)/load.tcl
  set report_corner [lindex $::env(CORNERS) 0]
  lassign [find_sdc_file $::env(REPORT_DB).odb] report_stage report_sdc
  load_design $::env(REPORT_DB).odb [file tail $report_sdc]
  if {$report_stage >= 4} {
    set_propagated_clock [all_clocks]
  }
  log_cmd estimate_parasitics -placement
  timing_report $::env(REPORTS_DIR)/$::env(REPORT_DB)_timing_$report_corner.rpt \
    "$::env(REPORT_DB), placement parasitics" $report_corner \
    [expr {$report_corner eq "fast" ? "min" : "max"}]
}
