# =============================================================================
# eco_vt.tcl: the last setup misses of the routed top, by Vt swaps alone
# =============================================================================

# Usage, through top.mk:  make top-eco-vt
#
# Reads results/<ECO_VT_SOURCE>/6_final.odb, copied into this variant, with
# signoff's extracted parasitics of that database, and repairs setup with
# threshold-voltage swaps only. An ASAP7 cell and its LVT and SLVT twins share
# their footprint and pins, so no cell moves and no wire changes, and the
# extracted parasitics stay valid. Top run 24's routed ECO result missed
# setup by 1.5 ps at SS (m_blk_ready to u_outq.count_q[0]) with hold and
# clocks met; this stage takes such residuals without another route.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set eco_block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
foreach {corner file} {slow SS fast FF} {
  log_cmd read_spef -corner $corner $::env(ECO_PARASITICS)/$file.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set eco_before {}
foreach inst [$eco_block getInsts] {
  dict set eco_before [$inst getName] [$inst getMaster]
}

log_cmd repair_timing -setup -sequence VTSwapSpeed -setup_margin $::env(ECO_VT_MARGIN) \
  -skip_last_gasp -verbose

# Every change must be a swap between twins: same count of cells, same
# width, height and pin names, same place.
set eco_swaps 0
foreach inst [$eco_block getInsts] {
  set name [$inst getName]
  if {![dict exists $eco_before $name]} {
    error "eco_vt: new cell $name; this stage only swaps Vt"
  }
  set old [dict get $eco_before $name]
  set new [$inst getMaster]
  if {[$old getName] eq [$new getName]} continue
  set old_pins [lsort [lmap mterm [$old getMTerms] {$mterm getName}]]
  set new_pins [lsort [lmap mterm [$new getMTerms] {$mterm getName}]]
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]
      || $old_pins ne $new_pins} {
    error "eco_vt: $name changed from [$old getName] to [$new getName], not a Vt twin"
  }
  utl::info FLW 801 "eco_vt: $name [$old getName] -> [$new getName]"
  incr eco_swaps
}
if {[llength [$eco_block getInsts]] != [dict size $eco_before]} {
  error "eco_vt: the cell count changed"
}
utl::info FLW 802 "eco_vt: $eco_swaps Vt swaps"

# The parasitics still hold: no net changed. Hold must still be met.
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set eco_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$eco_hold < 0} {
  error "eco_vt: the swaps leave hold at $eco_hold"
}

log_cmd write_db $::env(RESULTS_DIR)/6_1_fill.odb
log_cmd write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
