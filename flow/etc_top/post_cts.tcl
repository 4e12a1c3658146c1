# =============================================================================
# post_cts.tcl: macros hung on the register tree, then repair
# =============================================================================

# Each bank and tile that pre_cts.tcl took off the clock net joins the net of
# one ungated tree buffer within TOP_CLOCK_REACH um of its clock pin, through
# a chain of up to eight tap buffers (BUFx4) at the pin where the buffer
# alone arrives too early. Buffer and chain are the pair whose arrival, at
# the slow corner, lies nearest the macro's target, with 0.5 ps counted for
# each um of distance and 2 ps for each tap buffer:
#
#   bank  mean arrival at the flops that drive its inputs, less
#         TOP_BANK_LEAD, so that the bank is clocked before its write-side
#         flops and holds its inputs
#   tile  mean arrival at the flops that drive its feed pins, less the
#         tile's own insertion delay, so that the tile's pin registers meet
#         the column stage; the insertion delay is the mean of the rise
#         values of min_clock_tree_path and max_clock_tree_path in the
#         tile's slow Liberty view, and 0 if the view has none
#
# Arrivals come from the SDC's at_mean_arrival helpers, read here with the
# tree built.

source $::env(FLOW_COMMON)/repair.tcl

set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement
sta::worst_slack_cmd max

# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------
# Mean of early and late rise arrival at a pin, slow corner, in ps
proc clock_arrival_ps {pin_name} {
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set arrivals [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $arrivals clk_core slow]} {
    return ""
  }
  return [expr {[dict get $arrivals clk_core slow] * 1e12}]
}

# The driver of a net, followed back through buffers and inverters to a
# flop; empty if none within four cells
proc clock_source_flop {net} {
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] || [string match DFF* $master]} {
      return $inst
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Whether a buffer's input traces back to the clock port through buffers only
proc clock_ungated {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "clk_core"} {
        return 1
      }
    }
    set inst ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    if {$inst eq "" || ![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
  }
  return 0
}

# Insertion delay of the tile's clock pin in its slow view, in ps
proc clock_tile_insertion {} {
  set lib [lsearch -inline -glob $::env(SLOW_LIB_FILES) *etc_tile*]
  set channel [open $lib]
  set text [read $channel]
  close $channel
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern {timing_type\s*:\s*KIND;\s*cell_rise\s*\(scalar\)\s*\{\s*values\s*\(\s*"([0-9.]+)"}
    if {[regexp [string map [list KIND $kind] $pattern] $text -> value]} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc clock_center {iterm} {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# -----------------------------------------------------------------------------
# Candidate tree nodes: ungated clock buffers
# -----------------------------------------------------------------------------
set clock_block [ord::get_db_block]
set clock_nodes {}
foreach inst [$clock_block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  if {![clock_ungated $inst]} continue
  set output [$inst findITerm Y]
  if {[$output getNet] eq "NULL"} continue
  set arrival [clock_arrival_ps [$inst getName]/Y]
  if {$arrival eq ""} continue
  lappend clock_nodes [list $output $arrival {*}[clock_center $output]]
}
utl::info FLW 773 "post_cts: [llength $clock_nodes] ungated tree buffers"

# -----------------------------------------------------------------------------
# Hang each macro
# -----------------------------------------------------------------------------
set clock_insertion [clock_tile_insertion]
utl::info FLW 775 [format "post_cts: tile insertion delay %.1f ps" $clock_insertion]

# At the slow corner a tap buffer adds about 44 ps, and the macro's pin and
# wire about 10 ps more, as measured on this tree.
set clock_stage      44.0
set clock_load       10.0
set clock_tap_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set clock_dbu        [$clock_block getDbUnitsPerMicron]
set clock_hung       {}

foreach entry $::clock_macros {
  lassign $entry inst_name pin_name net_name
  set inst  [$clock_block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  if {$pin_name eq "clk"} {
    set inputs [lmap term [$inst getITerms] {
      if {[$term isInputSignal] && [[$term getMTerm] getName] ne "clk"} { set term } else continue
    }]
    set lead $::env(TOP_BANK_LEAD)
  } else {
    set inputs [lmap term [$inst getITerms] {
      if {[string match feed_* [[$term getMTerm] getName]] && [$term isInputSignal]} { set term } else continue
    }]
    set lead $clock_insertion
  }

  # Target from the flops that drive the macro
  set sum 0.0
  set count 0
  set seen {}
  foreach input $inputs {
    set flop [clock_source_flop [$input getNet]]
    if {$flop eq "" || [dict exists $seen [$flop getName]]} continue
    dict set seen [$flop getName] 1
    set arrival [clock_arrival_ps [$flop getName]/CLK]
    if {$arrival eq ""} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {!$count} {
    utl::error FLW 774 "post_cts: no clocked flop drives $inst_name"
  }
  set target [expr {$sum / $count - $lead}]

  # The node and number of tap buffers whose arrival comes nearest the target
  lassign [clock_center $iterm] px py
  set best ""
  set best_cost 1e30
  foreach node $clock_nodes {
    lassign $node output arrival x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance > $::env(TOP_CLOCK_REACH)} continue
    set taps [expr {max(0, min(8, round(($target - $arrival - $clock_load) / $clock_stage)))}]
    set cost [expr {abs($arrival + $clock_load + $taps * $clock_stage - $target) \
                    + 0.5 * $distance + 2 * $taps}]
    if {$cost < $best_cost} {
      set best [list $output $arrival $taps $distance]
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    utl::error FLW 776 "post_cts: no ungated tree buffer within $::env(TOP_CLOCK_REACH) um of $inst_name"
  }

  # A chain of tap buffers at the clock pin, or the node's net itself
  lassign $best output arrival taps distance
  set net [$output getNet]
  set stem "clock_tap_[string map {. _} $inst_name]"
  for {set tap 0} {$tap < $taps} {incr tap} {
    set buffer [odb::dbInst_create $clock_block $clock_tap_master ${stem}_$tap]
    $buffer setLocation [expr {round($px * $clock_dbu)}] [expr {round($py * $clock_dbu)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $clock_block ${stem}_$tap]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
  }
  $iterm connect $net
  lappend clock_hung [list $inst_name $pin_name $target $arrival $taps \
    [[$output getInst] getName] $distance]
}

# Supply and legal places for the tap buffers, then the arrival that each
# macro gets
global_connect
detailed_placement
estimate_parasitics -placement
sta::worst_slack_cmd max

set clock_report [open $::env(REPORTS_DIR)/clock_macros.txt w]
puts $clock_report [format "%-16s %8s %8s %-32s %5s %8s %8s" \
  macro target node_ps node taps dist_um pin_ps]
foreach entry $clock_hung {
  lassign $entry inst_name pin_name target arrival taps node distance
  puts $clock_report [format "%-16s %8.1f %8.1f %-32s %5d %8.1f %8.1f" $inst_name $target \
    $arrival $node $taps $distance [clock_arrival_ps $inst_name/$pin_name]]
}
close $clock_report
puts [exec cat $::env(REPORTS_DIR)/clock_macros.txt]

# -----------------------------------------------------------------------------
# Repair with the tree built
# -----------------------------------------------------------------------------
# The platform bars the HB delay cells with every *xp* cell. Hold repair may
# use them here: the spine's cells sit at a fifth of its area, so their pins
# are easy to reach, and each one replaces two or three BUFx2.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R
  */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
repair_clocked $::env(LEVEL_SDC)
