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

# The session is set up as signoff times a corner: Liberty, the database
# without its written SDC, the extracted parasitics, then the level's SDC in
# mode func at SS. The SDC's port budgets count from a register chosen from
# the arrivals at that moment, so the parasitics must come first.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db {*}[hier_options] $::env(RESULTS_DIR)/6_final.odb
set eco_block [ord::get_db_block]
foreach {corner file} {slow SS fast FF} {
  if {$corner in $::env(CORNERS)} {
    log_cmd read_spef -corner $corner $::env(ECO_PARASITICS)/$file.spef
  }
}
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) SS
set ::clock_tree_built 1

# The SDC's port budgets count from the register nearest the mean clock
# arrival (at_mean_arrival, signoff's SDC helper /opt/signoff/sdc.tcl). In an
# OpenROAD session the helper leaves the hardened blocks' and banks' clock
# pins out of that mean; in signoff's sta it keeps them. The nearest register
# then differs, and its late arrival with it: on run 24's ECO result a
# session that read its SDC before the parasitics and without those pins
# took u_feeder.g_column[3].data[182] (779.2 ps late) where signoff took a
# register at 801.1 ps, so m_blk_ready to u_outq.count_q[0] read +20.4 ps
# there and -1.5 ps in signoff. While the SDC is read, the helper keeps
# every clock pin, as in signoff.
rename ::source ::eco_vt_source
proc ::source {args} {
  set result [uplevel 1 [list ::eco_vt_source {*}$args]]
  if {[file tail [lindex $args end]] eq "sdc.tcl" && [info commands ::clock_arrival::macros] ne ""} {
    proc ::clock_arrival::macros {} { return {} }
  }
  return $result
}
set eco_sdc_failed [catch {read_sdc $::env(LEVEL_SDC)} eco_sdc_message]
rename ::source {}
rename ::eco_vt_source ::source
if {$eco_sdc_failed} {
  error "eco_vt: $eco_sdc_message"
}
set_propagated_clock [all_clocks]
foreach key [lsort [array names ::clock_arrival::chosen]] {
  utl::info FLW 804 "eco_vt: port budget reference $key"
}
# The stage loads the slow corner alone (CORNERS = slow, from top.mk), as
# signoff times one corner a run. Hold is checked here at SS, and at every
# corner by signoff.
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set eco_before {}
foreach inst [$eco_block getInsts] {
  dict set eco_before [$inst getName] [$inst getMaster]
}

# Each round takes the endpoints below ECO_VT_MARGIN ps of setup, worst
# first, and swaps the RVT or LVT cells of each one's data path to their
# SLVT twin, one at a time, keeping a swap only where hold stays met. (The
# resizer's own Vt move, by -sequence, is not accepted by this OpenROAD.)
proc eco_vt_twin {master} {
  set name [$master getName]
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $name -> base flavor]} {
    return ""
  }
  if {[regexp {^(DFF|SDF|ICG|DHL|DLL|TAP|FILL|DECAP)} $base]} {
    return ""
  }
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
}

set eco_margin $::env(ECO_VT_MARGIN)
for {set eco_round 1} {$eco_round <= 10} {incr eco_round} {
  set eco_ends [find_timing_paths -path_delay max -slack_max $eco_margin \
    -group_path_count 50 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $eco_ends]} break
  set eco_made 0
  # The paths' cells are named before any swap: a path end found before a
  # swap is stale after it (a crash in sta::PathExpanded otherwise).
  set eco_paths {}
  foreach path_end $eco_ends {
    set eco_insts {}
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} continue
      set inst [$pin instance]
      if {$inst eq "NULL" || $inst eq ""} continue
      lappend eco_insts [get_full_name $inst]
    }
    lappend eco_paths [lsort -unique $eco_insts]
  }
  foreach eco_insts $eco_paths {
    foreach inst_name $eco_insts {
      set db_inst [sta::sta_to_db_inst [get_cells $inst_name]]
      # Clock tree cells keep their Vt, so that no clock arrival moves.
      set eco_clock 0
      foreach iterm [$db_inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set eco_clock 1
        }
      }
      if {$eco_clock} continue
      # Hold cells keep their Vt: they exist for their delay, and hold is
      # checked here at SS alone. Run 24's stage swapped 18 of them to SLVT
      # and took the last 4.7 ps of hold at FF into u_bank2.
      if {[regexp {^(hold|eco_hold)} $inst_name] || [string match HB* [[$db_inst getMaster] getName]]} continue
      set twin [eco_vt_twin [$db_inst getMaster]]
      if {$twin eq "" || $twin eq "NULL"} continue
      set old [$db_inst getMaster]
      replace_cell [get_cells $inst_name] [$twin getName]
      # Hold through the cell keeps ECO_VT_HOLD_MARGIN ps at SS, as room for
      # FF, which this session does not load; and no hold check anywhere fails.
      set eco_outputs [get_pins -of_objects [get_cells $inst_name] -filter "direction == output"]
      set eco_close [find_timing_paths -path_delay min -through $eco_outputs \
        -slack_max $::env(ECO_VT_HOLD_MARGIN) -group_path_count 1]
      if {[llength $eco_close] || [sta::time_sta_ui [sta::worst_slack_cmd min]] < 0} {
        replace_cell [get_cells $inst_name] [$old getName]
        continue
      }
      incr eco_made
    }
  }
  utl::info FLW 803 [format "eco_vt: round %d, %d endpoints under %s ps, %d swaps, setup %.1f ps" \
    $eco_round [llength $eco_ends] $eco_margin $eco_made [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  if {!$eco_made} break
}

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
