# =============================================================================
# post_global_route.tcl: top congestion copy and timing reports
# =============================================================================

# The router writes its congestion report only where gcells overflow.
set congestion_report $::env(REPORTS_DIR)/congestion.rpt
set congestion_copy   $::env(WORK_HOME)/congestion.rpt
if {[file exists $congestion_report]} {
  file copy -force $congestion_report $congestion_copy
} else {
  set congestion_file [open $congestion_copy w]
  puts $congestion_file "global route: no overflowing gcell"
  close $congestion_file
}

# Setup at the slow corner, hold at the fast one, global-route parasitics
source $::env(FLOW_COMMON)/timing_report.tcl
timing_report $::env(REPORTS_DIR)/5_1_grt_timing_slow.rpt "5_1_grt, global route parasitics" slow max
timing_report $::env(REPORTS_DIR)/5_1_grt_timing_fast.rpt "5_1_grt, global route parasitics" fast min
