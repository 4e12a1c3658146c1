# =============================================================================
# post_global_route.tcl: tile congestion report and pictures
# =============================================================================

# The first global route's congestion report and the pictures go to the
# level's build folder. The router writes the report only where gcells
# overflow.
set congestion_report $::env(REPORTS_DIR)/congestion.rpt
set congestion_copy   $::env(WORK_HOME)/congestion.rpt
if {[file exists $congestion_report]} {
  file copy -force $congestion_report $congestion_copy
} else {
  set congestion_file [open $congestion_copy w]
  puts $congestion_file "first global route: no overflowing gcell"
  close $congestion_file
}

source $::env(FLOW_COMMON)/images.tcl
layout_images $::env(WORK_HOME) 5_1_grt

# Timing with the global route's parasitics: setup at the slow corner, hold
# at the fast one.
source $::env(FLOW_COMMON)/timing_report.tcl
timing_report $::env(REPORTS_DIR)/5_1_grt_timing_slow.rpt "5_1_grt, global route parasitics" slow max
timing_report $::env(REPORTS_DIR)/5_1_grt_timing_fast.rpt "5_1_grt, global route parasitics" fast min
