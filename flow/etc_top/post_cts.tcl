# =============================================================================
# post_cts.tcl: macros hung on the register tree, then repair
# =============================================================================

# The banks hang on the register tree; the tiles hang on a trunk of their
# own. Both are tuned by measured arrival, in up to TOP_CLOCK_ROUNDS rounds
# of legalization and estimated parasitics.
#
#   bank  joins one ungated tree buffer within TOP_CLOCK_REACH um through a
#         chain of tap buffers (BUFx4) at its pin. Target: the mean arrival,
#         at the slow corner, of the flops that drive its inputs, less
#         TOP_BANK_LEAD, so that the bank holds its inputs.
#   tile  joins the trunk. The trunk leaves the register tree's stem at its
#         buffer nearest the die's centre and runs west and east along the
#         spine's axis, one BUFx12 at each column. The register tree goes on
#         from the split through a delay line. Each tile has a chain of tap
#         buffers at its clock pin, fed from its column's trunk buffer.
#         Target, at the fast corner: midway between the mean arrival of
#         the top flops that drive the tile's inputs and that of the top
#         flops that take its outputs, so that hold has the same room both
#         ways, less the tile's own insertion delay to its interface
#         registers (the max_clock_tree_path of its fast view), plus
#         TOP_TILE_CLOCK_ADJUST. Run 17 took the mean over both sets, which
#         the 409 feed flops a tile outweigh, and signoff found hold misses
#         of up to 31 ps at FF from u_tile3's outputs into the output queue.
#         The last buffer of each chain then takes the size whose arrival
#         lies nearest the target.
#
# The target follows the architecture's clock plan: top and tile registers
# at the interface meet within 10 ps either way at the fast corner.

source $::env(FLOW_COMMON)/repair.tcl
source $::env(FLOW_COMMON)/clock_leaf.tcl

set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)

# Leaf drivers move to their far sinks, and the earliest gated branches get
# a delay ahead of their gate, before anything is tuned.
source $::env(FLOW_COMMON)/clock_balance.tcl
clock_leaf_move $::env(TOP_CLOCK_LEAF_REACH)
clock_branch_lift clk_core $::env(TOP_CLOCK_LIFT_LOW) BUFx8_ASAP7_75t_R 31
detailed_placement
estimate_parasitics -placement
sta::worst_slack_cmd max

# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------
# Mean of early and late rise arrival at a pin, in ps
proc clock_arrival_ps {pin_name {corner slow}} {
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set arrivals [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $arrivals clk_core $corner]} {
    return ""
  }
  return [expr {[dict get $arrivals clk_core $corner] * 1e12}]
}

# The flops that a net reaches through combinational cells, up to three
# cells deep: a tile's outputs reach the output queue through its muxes
proc clock_sink_flops {net {depth 0}} {
  set flops {}
  if {$depth >= 3 || $net eq "NULL"} {
    return $flops
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[string match SDFH* [$master getName]] || [string match DFF* [$master getName]]} {
      if {[[$iterm getMTerm] getName] in {D SI}} {
        lappend flops $inst
      }
      continue
    }
    if {[string match ICG* [$master getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        lappend flops {*}[clock_sink_flops [$output getNet] [expr {$depth + 1}]]
      }
    }
  }
  return [lsort -unique $flops]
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

# Insertion delay to the tile's last registers in one of its views, in ps
proc clock_tile_insertion {files} {
  set lib [lsearch -inline -glob $::env($files) *etc_tile*]
  set channel [open $lib]
  set text [read $channel]
  close $channel
  set pattern {timing_type\s*:\s*max_clock_tree_path;\s*cell_rise\s*\(scalar\)\s*\{\s*values\s*\(\s*"([0-9.]+)"}
  if {![regexp $pattern $text -> value]} {
    utl::error FLW 777 "post_cts: no max_clock_tree_path in $lib"
  }
  return $value
}

proc clock_center {iterm} {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# -----------------------------------------------------------------------------
# Chains of tap buffers
# -----------------------------------------------------------------------------
# ORFS sources this hook inside a procedure: the procedures below share
# these names as globals.
global clock_block clock_dbu clock_tap_master clock_chains clock_root clock_split_net
global clock_delay_master clock_delay_count clock_delay_load
global clock_first_at clock_min_taps
set clock_block      [ord::get_db_block]
set clock_dbu        [$clock_block getDbUnitsPerMicron]
# Taps use the delay line's cell, so that both sides of the split scale
# alike between corners: run 19's BUFx4 taps, tuned at FF, left tile pins up
# to 100 ps late at SS against the BUFx8 delay line.
set clock_tap_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
set clock_chains     {}
# Per chain stem: where its first tap stands, if not at the pin, and the
# fewest taps that tuning may leave
set clock_first_at   [dict create]
set clock_min_taps   [dict create]

proc clock_place {inst x y} {
  $inst setLocation [expr {round($x * $::clock_dbu)}] [expr {round($y * $::clock_dbu)}]
  $inst setPlacementStatus PLACED
}

# A chain of taps buffers from net source to the macro's pin at (x, y);
# returns the chain's record {stem source iterm x y taps}. Nets take names
# apart from their drivers': OpenSTA's read_spef takes a node name:N of a net
# that shares its name with an instance for a pin of that instance, and
# drops the net's parasitics.
proc clock_chain_build {stem source iterm x y taps} {
  set net $source
  for {set tap 0} {$tap < $taps} {incr tap} {
    set buffer [odb::dbInst_create $::clock_block $::clock_tap_master ${stem}_$tap]
    if {$tap == 0 && [dict exists $::clock_first_at $stem]} {
      clock_place $buffer {*}[dict get $::clock_first_at $stem]
    } else {
      clock_place $buffer $x $y
    }
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $::clock_block ${stem}_net_$tap]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
  }
  $iterm connect $net
  return [list $stem $source $iterm $x $y $taps]
}

proc clock_chain_remove {chain} {
  lassign $chain stem source iterm x y taps
  $iterm disconnect
  for {set tap 0} {$tap < $taps} {incr tap} {
    odb::dbInst_destroy [$::clock_block findInst ${stem}_$tap]
    odb::dbNet_destroy [$::clock_block findNet ${stem}_net_$tap]
  }
}

proc clock_chain_pin {chain} {
  lassign $chain stem source iterm
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc clock_refresh {} {
  global_connect
  detailed_placement
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# Mean arrival, at one corner, of a list of flops' clock pins
proc clock_mean_arrival {flops corner} {
  set sum 0.0
  set count 0
  foreach flop $flops {
    set arrival [clock_arrival_ps [$flop getName]/CLK $corner]
    if {$arrival eq ""} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {!$count} {
    return ""
  }
  return [expr {$sum / $count}]
}

# Chain lengths by measured arrival: each round re-reads the targets, since
# new clock loads move the tree's arrivals too. Entries are
# {chain_index corner target_script}; step is a tap buffer's delay there.
proc clock_tune {entries steps rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    set changed 0
    foreach entry $entries {
      lassign $entry index corner target_script
      set chain  [lindex $::clock_chains $index]
      lassign $chain stem source iterm x y taps
      set target [uplevel #0 $target_script]
      set pin    [clock_arrival_ps [clock_chain_pin $chain] $corner]
      set step   [dict get $steps $corner]
      set add    [expr {round(($target - $pin) / $step)}]
      set least  [expr {[dict exists $::clock_min_taps $stem] ? [dict get $::clock_min_taps $stem] : 0}]
      set new    [expr {max($least, min(16, $taps + $add))}]
      if {$new != $taps} {
        clock_chain_remove $chain
        lset ::clock_chains $index [clock_chain_build $stem $source $iterm $x $y $new]
        set changed 1
      }
    }
    if {!$changed} break
    clock_refresh
  }
}

# -----------------------------------------------------------------------------
# Banks on the register tree
# -----------------------------------------------------------------------------
# Candidate nodes: ungated tree buffers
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

# At the slow corner a tap buffer adds about 32 ps, and the macro's pin and
# wire about 10 ps more, as measured on this tree. These set the first
# chain; the rounds correct it.
set clock_stage 32.0
set clock_load  10.0

# A long wire to the bank's pin adds about 0.5 ps a um at the slow corner:
# run 21's first tree hung u_bank0 129 um from its node, 75 ps after it.
# A node that the estimate puts late is taken only where no other is in
# reach: the rounds below can add taps but not take a late node back, and a
# late bank clock costs hold buffers on every write input.
#
# Every bank chain has at least one tap, and its first tap stands at the
# node: the tree's net then carries one buffer input, not the wire to the
# bank. Run 24 hung u_bank1 and u_bank2 straight on the upper tree net
# clknet_2_0_0_clk_core_regs with no tap; that net took 114 fF, its slew
# reached 544 ps and both banks came 123 and 136 ps after their targets at
# SS (run24_clock_macros.txt), which cost hold buffers on every write input
# and left the one hold miss of run 24 at FF.
set clock_wire  0.5
set clock_entries {}
set clock_macros_kept {}
foreach entry $::clock_macros {
  lassign $entry inst_name pin_name net_name
  if {$pin_name ne "clk"} {
    lappend clock_macros_kept $entry
    continue
  }
  set inst  [$clock_block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set flops {}
  foreach input [$inst getITerms] {
    if {![$input isInputSignal] || [[$input getMTerm] getName] eq "clk"} continue
    set flop [clock_source_flop [$input getNet]]
    if {$flop ne "" && $flop ni $flops} {
      lappend flops $flop
    }
  }
  if {![llength $flops]} {
    utl::error FLW 774 "post_cts: no clocked flop drives $inst_name"
  }
  set ::clock_flops($inst_name) $flops
  set target_script [list expr "\[clock_mean_arrival \$::clock_flops($inst_name) slow\] - $::env(TOP_BANK_LEAD)"]
  set target [uplevel #0 $target_script]

  lassign [clock_center $iterm] px py
  set best ""
  set best_cost 1e30
  foreach node $clock_nodes {
    lassign $node output arrival x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance > $::env(TOP_CLOCK_REACH)} continue
    set wire  [expr {$clock_load + $clock_wire * $distance}]
    set taps  [expr {max(1, min(8, round(($target - $arrival - $wire) / $clock_stage)))}]
    set error [expr {$arrival + $wire + $taps * $clock_stage - $target}]
    set cost  [expr {($error > 0 ? 1000.0 + $error : -$error) + 0.2 * $distance + 2 * $taps}]
    if {$cost < $best_cost} {
      set best [list $output $taps $x $y]
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    utl::error FLW 776 "post_cts: no ungated tree buffer within $::env(TOP_CLOCK_REACH) um of $inst_name"
  }
  lassign $best output taps nx ny
  set stem "clock_tap_[string map {. _} $inst_name]"
  dict set clock_first_at $stem [list $nx $ny]
  dict set clock_min_taps $stem 1
  lappend clock_chains [clock_chain_build $stem [$output getNet] $iterm $px $py $taps]
  lappend clock_entries [list [expr {[llength $clock_chains] - 1}] slow $target_script]
}

# -----------------------------------------------------------------------------
# Trunk for the tiles
# -----------------------------------------------------------------------------
set clock_trunk_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
set clock_port   [$clock_block findBTerm clk_core]
set clock_root   [$clock_port getNet]
set port_box     [$clock_port getBBox]
set clock_axis_y [ord::dbu_to_microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]

# Columns: tiles grouped by the x of their clock pins
set clock_columns {}
foreach entry $clock_macros_kept {
  lassign $entry inst_name pin_name net_name
  set iterm [[$clock_block findInst $inst_name] findITerm $pin_name]
  lassign [clock_center $iterm] px py
  dict lappend clock_columns [format %.1f $px] $inst_name
}

# A trunk buffer at a column's x on the axis, moved east of any macro
# that covers that spot
proc clock_trunk_x {x y} {
  foreach inst [$::clock_block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [ord::dbu_to_microns [$box xMin]]
    set x1 [ord::dbu_to_microns [$box xMax]]
    set y0 [ord::dbu_to_microns [$box yMin]]
    set y1 [ord::dbu_to_microns [$box yMax]]
    if {$x >= $x0 - 1 && $x <= $x1 + 1 && $y >= $y0 - 1 && $y <= $y1 + 1} {
      return [clock_trunk_x [expr {$x1 + 2.0}] $y]
    }
  }
  return $x
}

# The register tree's stem: the single-load buffers from clk_core to the
# first branching buffer. Its buffer nearest the die's centre is the split:
# the trunk leaves it west and east, and the register tree goes on through a
# delay line that lets the tile pins lead the top flops.
proc clock_stem {} {
  set stem {}
  set net $::clock_root
  while {1} {
    set loads [lmap t [$net getITerms] { if {[$t isInputSignal]} { set t } else continue }]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
    lappend stem $inst
    set net [[$inst findITerm Y] getNet]
  }
  return $stem
}
set clock_die_x [ord::dbu_to_microns [expr {([[$clock_block getDieArea] xMin] + [[$clock_block getDieArea] xMax]) / 2}]]
set clock_split ""
set clock_split_distance 1e30
foreach inst [clock_stem] {
  set distance [expr {abs([ord::dbu_to_microns [lindex [$inst getLocation] 0]] - $clock_die_x)}]
  if {$distance < $clock_split_distance} {
    set clock_split $inst
    set clock_split_distance $distance
  }
}
if {$clock_split eq ""} {
  utl::error FLW 779 "post_cts: clk_core has no buffered stem to split"
}
set clock_split_net [[$clock_split findITerm Y] getNet]
lassign [$clock_split getLocation] split_x split_y
set split_x [ord::dbu_to_microns $split_x]
set split_y [ord::dbu_to_microns $split_y]
utl::info FLW 780 [format "post_cts: trunk splits at %s (%.1f, %.1f) um" [$clock_split getName] $split_x $split_y]

# The register tree's side of the split: every load of the split's net, which
# moves behind the delay line
set clock_delay_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
set clock_delay_count 0
set clock_delay_load [lmap t [$clock_split_net getITerms] { if {[$t isInputSignal]} { set t } else continue }]

# The register tree's delay line: count buffers between the split and its
# former loads
proc clock_delay_set {count x y} {
  foreach load $::clock_delay_load {
    $load disconnect
  }
  for {set index 0} {$index < $::clock_delay_count} {incr index} {
    odb::dbInst_destroy [$::clock_block findInst clock_delay_$index]
    odb::dbNet_destroy [$::clock_block findNet clock_delay_net_$index]
  }
  set net $::clock_split_net
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $::clock_block $::clock_delay_master clock_delay_$index]
    clock_place $buffer $x $y
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $::clock_block clock_delay_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
  }
  foreach load $::clock_delay_load {
    $load connect $net
  }
  set ::clock_delay_count $count
}
# The trunk's root stands on the axis at the die's centre, fed from the split
# through one BUFx12, so that the columns are one or two trunk buffers from
# it. In run 19 the stem's buffer nearest the centre stood at the west edge,
# and column 3's trunk buffer came 208 ps after the port at FF against
# column 1's 95 ps: every tile but column 3's then needed up to 12 taps.
set clock_root_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
set clock_feed [odb::dbInst_create $clock_block $clock_trunk_master clock_trunk_feed]
clock_place $clock_feed $split_x $split_y
[$clock_feed findITerm A] connect $clock_split_net
set clock_feed_net [odb::dbNet_create $clock_block clock_trunk_feed_net]
$clock_feed_net setSigType CLOCK
[$clock_feed findITerm Y] connect $clock_feed_net
set root_x [clock_trunk_x $clock_die_x $clock_axis_y]
set clock_trunk_root [odb::dbInst_create $clock_block $clock_root_master clock_trunk_root]
clock_place $clock_trunk_root $root_x $clock_axis_y
[$clock_trunk_root findITerm A] connect $clock_feed_net
set clock_root_net [odb::dbNet_create $clock_block clock_trunk_root_net]
$clock_root_net setSigType CLOCK
[$clock_trunk_root findITerm Y] connect $clock_root_net

# Trunk buffers west and east of the root, one a column, each driven by
# its neighbour towards the root
set clock_trunk {}
set west [lsort -real -decreasing [lmap x [dict keys $clock_columns] { if {$x < $root_x} { set x } else continue }]]
set east [lsort -real -increasing [lmap x [dict keys $clock_columns] { if {$x >= $root_x} { set x } else continue }]]
set index 0
foreach side [list $west $east] {
  set net $clock_root_net
  foreach column $side {
    set buffer [odb::dbInst_create $clock_block $clock_trunk_master clock_trunk_$index]
    clock_place $buffer [clock_trunk_x $column $clock_axis_y] $clock_axis_y
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $clock_block clock_trunk_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    dict set clock_trunk $column $net
    incr index
  }
}

set clock_fast_insertion [expr {[clock_tile_insertion FAST_LIB_FILES] + $::env(TOP_TILE_CLOCK_ADJUST)}]
utl::info FLW 775 [format "post_cts: tile insertion delay %.1f ps at the fast corner, adjust included" \
  $clock_fast_insertion]

dict for {column tiles} $clock_columns {
  foreach inst_name $tiles {
    set inst  [$clock_block findInst $inst_name]
    set iterm [$inst findITerm clk_core]
    set sources {}
    set sinks {}
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [string match feed_* [[$term getMTerm] getName]]} {
        set flop [clock_source_flop [$term getNet]]
        if {$flop ne "" && $flop ni $sources} {
          lappend sources $flop
        }
      } elseif {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
        foreach flop [clock_sink_flops [$term getNet]] {
          if {$flop ni $sinks} {
            lappend sinks $flop
          }
        }
      }
    }
    if {![llength $sources] || ![llength $sinks]} {
      utl::error FLW 778 "post_cts: $inst_name lacks top flops on one side"
    }
    set ::clock_sources($inst_name) $sources
    set ::clock_sinks($inst_name) $sinks
    set target_script [list expr "(\[clock_mean_arrival \$::clock_sources($inst_name) fast\] + \
      \[clock_mean_arrival \$::clock_sinks($inst_name) fast\]) / 2.0 - $clock_fast_insertion"]

    # Chain at the pin, on the spine's side of the tile
    lassign [clock_center $iterm] px py
    set py [expr {$py < $clock_axis_y ? $py + 2.0 : $py - 2.0}]
    lappend clock_chains [clock_chain_build "clock_tap_$inst_name" [dict get $clock_trunk $column] \
      $iterm $px $py 0]
    lappend clock_entries [list [expr {[llength $clock_chains] - 1}] fast $target_script]
  }
}

clock_refresh

# Delay line: long enough that the latest tile pin, with no tap buffer,
# arrives TOP_TILE_CLOCK_SLACK ps ahead of its target at the fast corner.
# A delay buffer adds about 16 ps there; two rounds correct the estimate.
set clock_delay_step 16.0
for {set round 0} {$round < 2} {incr round} {
  set deficit -1e30
  foreach entry $clock_entries {
    lassign $entry index corner target_script
    if {$corner ne "fast"} continue
    set chain [lindex $clock_chains $index]
    set late [expr {[clock_arrival_ps [clock_chain_pin $chain] fast] - [uplevel #0 $target_script]}]
    set deficit [expr {max($deficit, $late)}]
  }
  set count [expr {max(0, $clock_delay_count + int(ceil(($deficit + $::env(TOP_TILE_CLOCK_SLACK)) / $clock_delay_step)))}]
  utl::info FLW 781 [format "post_cts: latest tile pin %.1f ps after its target; delay line of %d buffers" $deficit $count]
  if {$count == $clock_delay_count} break
  clock_delay_set $count $split_x $split_y
  clock_refresh
}

clock_tune $clock_entries {slow 32.0 fast 16.0} $::env(TOP_CLOCK_ROUNDS)

# -----------------------------------------------------------------------------
# Last buffer of each tile chain: the size nearest the target
# -----------------------------------------------------------------------------
set clock_sizes {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R
  BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R
  HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
foreach entry $clock_entries {
  lassign $entry index corner target_script
  if {$corner ne "fast"} continue
  set chain [lindex $clock_chains $index]
  lassign $chain stem source iterm x y taps
  if {!$taps} continue
  set last   [$clock_block findInst ${stem}_[expr {$taps - 1}]]
  set target [uplevel #0 $target_script]
  set best   ""
  set best_error 1e30
  foreach size $clock_sizes {
    set master [[ord::get_db] findMaster $size]
    if {$master eq "NULL"} continue
    $last swapMaster $master
    set error [expr {abs([clock_arrival_ps [clock_chain_pin $chain] fast] - $target)}]
    if {$error < $best_error} {
      set best $master
      set best_error $error
    }
  }
  $last swapMaster $best
}
clock_refresh

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
set clock_report [open $::env(REPORTS_DIR)/clock_macros.txt w]
puts $clock_report [format "%-16s %-6s %9s %9s %5s %-22s %9s" \
  macro corner target_ps pin_ps taps source last_cell]
foreach entry $clock_entries {
  lassign $entry index corner target_script
  set chain [lindex $clock_chains $index]
  lassign $chain stem source iterm x y taps
  set last [expr {$taps ? [[[$clock_block findInst ${stem}_[expr {$taps - 1}]] getMaster] getName] : "-"}]
  puts $clock_report [format "%-16s %-6s %9.1f %9.1f %5d %-22s %9s" [[$iterm getInst] getName] $corner \
    [uplevel #0 $target_script] [clock_arrival_ps [clock_chain_pin $chain] $corner] $taps \
    [$source getName] $last]
}
dict for {column net} $clock_trunk {
  set driver [lindex [lmap t [$net getITerms] { if {[$t isOutputSignal]} { set t } else continue }] 0]
  puts $clock_report [format "trunk at x %6s um: %s, slow %.1f ps, fast %.1f ps" $column [$net getName] \
    [clock_arrival_ps [[$driver getInst] getName]/Y slow] [clock_arrival_ps [[$driver getInst] getName]/Y fast]]
}
puts $clock_report [format "register tree delay line: %d x %s after %s" $clock_delay_count \
  [$clock_delay_master getName] [$clock_split getName]]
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
