# =============================================================================
# eco.tcl: timing repair on the routed top, sign-off parasitics
# =============================================================================

# Usage, through top.mk:  make top-eco
#
# Reads results/<ECO_SOURCE>/6_final.odb, copied into this variant, with
# signoff's extracted parasitics of the slow and fast corners, and repairs
# setup, then hold with delay cells. Cells placed before the repair are locked while the
# new ones are legalized, so only the new cells and their nets move. The nets
# of new or resized cells lose their wires, global and detailed routing
# route them again, and filler cells close the rows. The result is written
# as 6_1_fill.odb and .sdc, from which 'do-6_report do-gds' make the final
# database, netlist, parasitics and layout of the variant.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set eco_block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Constraints and sign-off parasitics
# -----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
foreach {corner file} {slow SS fast FF} {
  log_cmd read_spef -corner $corner $::env(ECO_PARASITICS)/$file.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
set eco_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
unset_dont_use $eco_cells

# Routing layers and adjustment as the flow set them at floorplan: clocks on
# M4 and above. Run 22's ECO ended its full route with 343 violations, most
# of them gated-clock nets against the supply rails on M1 and M2.
log_cmd source $::env(FASTROUTE_TCL)

log_cmd remove_fillers
set eco_before {}
foreach inst [$eco_block getInsts] {
  dict set eco_before [$inst getName] [[$inst getMaster] getName]
}

log_cmd global_route -start_incremental

# Clock leaf nets that reach sinks beyond ECO_LEAF_REACH um get a buffer
# for each far group (flow/common/clock_leaf.tcl); 0 leaves them alone.
# The buffer adds a stage: on run 22 the 35 splits put u_stager.in_store's
# clock 71 ps after the mean at SS (signoff port_skew, bound 46.25 ps). The
# tree step's leaf move now holds the clock-pin slew (run 24: no pin over
# 60 ps at TT before the ECO), so the split is off by default.
source $::env(FLOW_COMMON)/clock_leaf.tcl
if {$::env(ECO_LEAF_REACH) > 0} {
  clock_leaf_split $::env(ECO_LEAF_REACH) BUFx4_ASAP7_75t_R
}

# Port registers more than ECO_PORT_SKEW ps from their clock's mean at SS
# move to a nearer leaf net of their branch within ECO_RELEAF_REACH um
# (run 24: u_stager.beat_q[4] and used_q[2], 67.6 and 66.0 ps late).
lassign [clock_port_releaf $::env(ECO_PORT_SKEW) $::env(ECO_RELEAF_REACH)] eco_releafed eco_releaf_nets
estimate_parasitics -placement
foreach {corner file} {slow SS fast FF} {
  log_cmd read_spef -corner $corner $::env(ECO_PARASITICS)/$file.spef
}

# Slew and capacitance repair on the extracted nets, with the flow's margin
# (SLEW_MARGIN, CAP_MARGIN). Placement's estimate can miss a long net: on
# top run 31 a BUFx5 of placement's repair (place8988) drove 113 loads at
# 368.8 ps at SS once extracted, against the 320 ps limit, and sign-off's
# electrical check failed on 75 pins.
log_cmd report_check_types -max_slew -max_capacitance -max_fanout -violators
log_cmd repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
log_cmd report_check_types -max_slew -max_capacitance -max_fanout -violators

# No buffer removal: on the clean build's top (run 24) the first move,
# UnbufferMove, stopped the incremental global router with GRT-0703 (no
# route segment at the merged net's pin).
# ECO_SETUP_MARGIN ps covers the estimate's error on the new nets: run 24's
# repair at 0 ps read +2.1 ps and left u_bank2.u_ram/wd_in[22] at -0.9 ps
# once extracted.
log_cmd repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp -skip_buffer_removal -verbose
# Hold repair keeps ECO_HOLD_SETUP_MARGIN ps of setup on the path: the new
# nets are timed with placement estimates, and on run 24 two HB4 cells that
# the estimate allowed on s_axis_tlast and m_blk_ready paths left setup at
# -17.4 and -14.4 ps once extracted.
log_cmd repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_HOLD_SETUP_MARGIN) -verbose

# repair_timing leaves a few hold endpoints (RSZ-0064): run 19's ECO left
# u_outq.count_q[2] from m_blk_ready at -3.4 ps. Each gets a delay cell at
# its own pin, the smallest that brings hold to 0 ps with setup still met.
# The endpoints are named first: a path end found before an insertion is
# stale after it (an assertion in sta::Properties stopped the clean build's
# ECO at the second endpoint).
set eco_leftover 0
set eco_hold_names {}
foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
  lappend eco_hold_names [get_full_name [get_property $path_end endpoint]]
}
foreach name [lsort -unique $eco_hold_names] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    utl::warn FLW 797 "eco: $name keeps its hold miss, it is no cell pin"
    continue
  }
  set buffer [insert_buffer -load_pins $pin -buffer_cell HB1xp67_ASAP7_75t_R \
    -buffer_name eco_hold -net_name eco_hold_net]
  foreach cell {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R} {
    replace_cell $buffer $cell
    if {[get_property $pin slack_min] >= 0 || [get_property $pin slack_max] < $::env(ECO_HOLD_SETUP_MARGIN)} break
  }
  if {[get_property $pin slack_max] < $::env(ECO_HOLD_SETUP_MARGIN)} {
    remove_buffers $buffer
    utl::warn FLW 792 "eco: $name keeps its hold miss, a delay cell breaks its setup"
    continue
  }
  incr eco_leftover
  utl::info FLW 793 [format "eco: %s gets %s, hold %.1f ps" $name [get_property $buffer ref_name] \
    [get_property $pin slack_min]]
}
utl::info FLW 794 "eco: $eco_leftover delay cells at hold endpoints left by repair_timing"

# Old cells stay where they are. New cells keep one site free on each
# side: run 19's ECO put a delay cell against u_outq.g_entry[1].word[79],
# whose SE pin then had no access point (DRT-1231), twice.
set eco_locked {}
set eco_added {}
foreach inst [$eco_block getInsts] {
  if {![dict exists $eco_before [$inst getName]]} {
    lappend eco_added $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"
            && [dict get $eco_before [$inst getName]] eq [[$inst getMaster] getName]} {
    # A resized cell is not locked: run 24's ECO upsized place8829 to
    # BUFx6f in place, over its neighbour (DPL-0033 after routing).
    $inst setPlacementStatus LOCKED
    lappend eco_locked $inst
  }
}
if {[llength $eco_added]} {
  set_placement_padding -left 1 -right 1 \
    -instances [lmap inst $eco_added { sta::find_instance [$inst getName] }]
}
log_cmd detailed_placement
foreach inst $eco_locked {
  $inst setPlacementStatus PLACED
}

# Nets of new and resized cells lose their wires, and so do the nets of the
# old cells beside them in their row (within ECO_NEAR_UM): a new neighbour
# can leave an old cell's pin without an access point (DRT-1231, which
# stopped run 19's first ECO 27 minutes into detailed route, at
# u_outq.g_entry[1].word[79]/SE).
set eco_changed {}
set eco_new 0
set eco_resized 0
foreach inst [$eco_block getInsts] {
  set name [$inst getName]
  if {![dict exists $eco_before $name]} {
    incr eco_new
  } elseif {[dict get $eco_before $name] ne [[$inst getMaster] getName]} {
    incr eco_resized
  } elseif {$inst ni $eco_releafed} {
    continue
  }
  lappend eco_changed $inst
}
# The leaf nets that the moved port registers left lose their wires too.
foreach net [lsort -unique $eco_releaf_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Wires off the nets of the changed cells and of the old cells within reach
# (in um along the row, half a row across it)
proc eco_clear {reach_um} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set reach [expr {round($reach_um * $dbu)}]
  set cells {}
  set changed {}
  foreach inst $::eco_changed {
    dict set cells [$inst getName] $inst
    dict set changed [$inst getName] 1
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y0 [$box yMin]
    set y1 [$box yMax]
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1} continue
      if {[$other_box yMax] <= $y0 || [$other_box yMin] >= $y1} continue
      if {[[$other getMaster] isBlock]} continue
      dict set cells [$other getName] $other
    }
  }
  # A neighbour's clock nets keep their wires: rerouted beside the rails,
  # the gated-clock roots of the output queue were the most of the 351
  # violations that run 22's ECO (variant r22eco3) left.
  set nets {}
  dict for {name inst} $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
      if {[$net getSigType] eq "CLOCK" && ![dict exists $changed $name]} continue
      dict set nets [$net getName] $net
    }
  }
  dict for {name net} $nets {
    odb::dbWire_destroy [$net getWire]
  }
  return [list [dict size $cells] [dict size $nets]]
}
set ::eco_changed $eco_changed
lassign [eco_clear $::env(ECO_NEAR_UM)] eco_cells eco_nets
utl::info FLW 790 "eco: $eco_new new and $eco_resized resized cells; $eco_cells cells with neighbours, $eco_nets nets to route again"
log_cmd global_route -end_incremental

# -----------------------------------------------------------------------------
# Detailed route, fill and supply
# -----------------------------------------------------------------------------
# The router can stop on a pin without an access point (DRT-1231), on a net
# that the ECO did not touch: run 19's ECO at u_outq.g_entry[1].word[79]/SE,
# run 22's at u_outq.g_entry[13].word[31]/SI, each in the third iteration.
# Destroying every signal wire and routing from scratch then ended run 22's
# ECO with 343 violations. Instead, each pin named in a DRT-1231 has the
# wires of its cell's nets, and of the cells beside it in its row (within
# ECO_NEAR_UM), destroyed, and detailed route runs again, up to
# ECO_ROUTE_ROUNDS times. The router's output of each round is kept in
# eco_route_<round>.log. The router names the pin as the database does, with
# its brackets escaped.
proc eco_route_stuck_pins {log} {
  set pins {}
  set channel [open $log r]
  while {[gets $channel line] >= 0} {
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $channel
  return [lsort -unique $pins]
}

proc eco_clear_pins {pins reach_um} {
  set block [ord::get_db_block]
  set changed {}
  foreach pin $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL" || [$inst findITerm [string range $pin [expr {$slash + 1}] end]] eq "NULL"} {
      error "eco: no pin $pin in the database"
    }
    lappend changed $inst
  }
  set ::eco_changed $changed
  return [eco_clear $reach_um]
}

# The clock tree's non-default rule (double spacing) comes off every net
# before detailed route. In run 22's ECO (variant r22eco3) the router held
# 351 violations from its 3rd to its 64th iteration; 97 of the 158 nets in
# them carried the rule, most of them gated-clock roots whose vias sit on
# M1 and M2 beside the rails. Wires already routed keep their shapes;
# signoff holds every net to the LEF's spacing.
set eco_ndr 0
foreach net [$eco_block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr eco_ndr
  }
}
utl::info FLW 796 "eco: non-default rule taken off $eco_ndr nets"

log_cmd write_db $::env(RESULTS_DIR)/eco_pre_route.odb

set eco_round 0
while {1} {
  set eco_log $::env(REPORTS_DIR)/eco_route_$eco_round.log
  utl::teeFileBegin $eco_log
  set eco_failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1} eco_message]
  utl::teeFileEnd
  if {!$eco_failed} break
  set eco_pins [eco_route_stuck_pins $eco_log]
  if {![llength $eco_pins]} {
    error "eco: detailed route stopped ($eco_message), and $eco_log names no pin without an access point"
  }
  incr eco_round
  if {$eco_round > $::env(ECO_ROUTE_ROUNDS)} {
    error "eco: detailed route stopped $eco_round times; last at [join $eco_pins {, }]"
  }
  lassign [eco_clear_pins $eco_pins $::env(ECO_NEAR_UM)] eco_cells eco_nets
  utl::warn FLW 791 "eco: detailed route stopped at [join $eco_pins {, }] ($eco_message); $eco_cells cells with neighbours, $eco_nets nets lose their wires; round $eco_round"
}
utl::info FLW 795 "eco: detailed route finished after $eco_round rounds of DRT-1231"
log_cmd filler_placement $::env(FILL_CELLS)
log_cmd global_connect
log_cmd check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

log_cmd write_db $::env(RESULTS_DIR)/6_1_fill.odb
log_cmd write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
