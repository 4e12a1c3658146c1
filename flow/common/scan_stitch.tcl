# =============================================================================
# scan_stitch.tcl: scan chains stitched by location, by odb
# =============================================================================

# Usage, in a POST_GLOBAL_PLACE_TCL hook:
#   source $::env(FLOW_COMMON)/scan_stitch.tcl
#   scan_stitch $::env(SCAN_CHAINS) $report_file ?not_last? ?by_gate?
#
# Each chain is "scan_in_port:scan_out_port:clock_port". The SDFH flops of one
# clock port (traced back through clock gates and clock buffers) are ordered
# along a serpentine of vertical strips, west to east, and cut into that
# clock's chains in the order given, with lengths within one flop. not_last
# is a list of instance patterns that may not end a chain, such as the first
# stage of a synchronizer.
#
# With by_gate set, each chain runs through the flops of one clock gate
# before the next, each gate's flops in a serpentine of their own, and the
# gates from west to east. A hop between two gates' branches shares the
# clock only to the root and takes the 5% derates on the rest, about 18 ps at
# the fast corner, so it fails hold by about that much where a hop inside a
# branch passes. The placer keeps a gate's flops together, so the chains
# grow by a few percent.
#
# SDFH stores the inverse of SI and drives it on QN, so a chain of N flops
# inverts N times. Each chain ends in its own cell at the scan_out port: an
# inverter when N is odd, else a buffer. A chain therefore delivers at its
# scan_out, N shift cycles later, exactly the bit taken at its scan_in.

# ----------------------------------------------------------------------------
# Clock source of a clock pin
# ----------------------------------------------------------------------------
proc scan_clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Clock gate of a clock pin: the nearest ICG upstream, else the port
# ----------------------------------------------------------------------------
proc scan_clock_gate {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set iterm [$inst findITerm A]
  }
  return ""
}

# ----------------------------------------------------------------------------
# Serpentine of vertical strips over a box, in database units
# ----------------------------------------------------------------------------
# The strip width sqrt(3A/N) gives about the shortest path through N flops
# spread evenly over an area A. first_down starts the first strip downward.
proc scan_serpentine {insts x_min area first_down} {
  set strip [expr {max(1.0, sqrt(3.0 * $area / max(1, [llength $insts])))}]
  set keyed {}
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set column [expr {int(($x - $x_min) / $strip)}]
    set down [expr {($column % 2 == 0) == $first_down}]
    lappend keyed [list $column [expr {$down ? -$y : $y}] $x $inst]
  }
  set sorted [lsort -integer -index 2 $keyed]
  set sorted [lsort -integer -index 1 $sorted]
  set sorted [lsort -integer -index 0 $sorted]
  return [lmap entry $sorted {
    lindex $entry 3
  }]
}

# Flops of one chain regrouped by clock gate, gates ordered west to east
proc scan_by_gate {chain first_down} {
  set groups {}
  foreach inst $chain {
    dict lappend groups [scan_clock_gate [$inst findITerm CLK]] $inst
  }
  set keyed {}
  dict for {gate members} $groups {
    set x_sum 0.0
    set x_min Inf
    set y_min Inf
    set x_max -Inf
    set y_max -Inf
    foreach inst $members {
      lassign [$inst getLocation] x y
      set x_sum [expr {$x_sum + $x}]
      set x_min [expr {min($x_min, $x)}]
      set y_min [expr {min($y_min, $y)}]
      set x_max [expr {max($x_max, $x)}]
      set y_max [expr {max($y_max, $y)}]
    }
    set area [expr {max(1.0, $x_max - $x_min) * max(1.0, $y_max - $y_min)}]
    lappend keyed [list [expr {$x_sum / [llength $members]}] \
      [scan_serpentine $members $x_min $area $first_down]]
  }
  set ordered {}
  foreach entry [lsort -real -index 0 $keyed] {
    lappend ordered {*}[lindex $entry 1]
  }
  return $ordered
}

# ----------------------------------------------------------------------------
# Removal of a driver that lost its last load
# ----------------------------------------------------------------------------
proc scan_remove_dead_driver {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      return
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(TIE|BUF)} $master]} {
      return
    }
    set upstream "NULL"
    if {[string match BUF* $master]} {
      set upstream [[$inst findITerm A] getNet]
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# ----------------------------------------------------------------------------
# First net of a chain: the scan_in port's net, or its port buffer's output
# ----------------------------------------------------------------------------
proc scan_head_net {block port} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  set loads [lmap iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { set iterm } else continue
  }]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [$inst findITerm Y]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $net
      }
    }
  }
  return $net
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
proc scan_stitch {chains report_file {not_last {}} {by_gate 0}} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set core  [$block getCoreArea]

  # Scan flops by clock port
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [scan_clock_port [$inst findITerm CLK]]
    dict lappend flops $clock $inst
  }
  foreach clock [dict keys $flops] {
    if {$clock eq ""} {
      utl::error FLW 711 "scan_stitch: [llength [dict get $flops $clock]] scan flops with no clock port"
    }
  }

  set report [open $report_file w]
  puts $report [format "%-8s %-14s %-14s %-10s %6s  %s" chain scan_in scan_out clock flops end]

  set index 0
  dict for {clock members} $flops {
    set ports [lmap chain $chains {
      lassign [split $chain :] in out chain_clock
      if {$chain_clock ne $clock} continue
      list $in $out
    }]
    if {![llength $ports]} {
      utl::error FLW 712 "scan_stitch: no chain for the [llength $members] flops on $clock"
    }

    # Serpentine of vertical strips over the core
    set count [llength $members]
    set area  [expr {double([$core dx]) * [$core dy]}]
    set first_in [$block findBTerm [lindex $ports 0 0]]
    set port_y   [lindex [$first_in getFirstPinLocation] 2]
    set first_down [expr {$port_y > [$core yCenter]}]
    set ordered [scan_serpentine $members [$core xMin] $area $first_down]

    # Cut into chains
    set chain_count [llength $ports]
    for {set c 0} {$c < $chain_count} {incr c} {
      lassign [lindex $ports $c] in out
      set first [expr {$c * $count / $chain_count}]
      set last  [expr {($c + 1) * $count / $chain_count - 1}]
      set chain [lrange $ordered $first $last]
      if {$by_gate} {
        set chain [scan_by_gate $chain $first_down]
      }

      # Keep a listed instance off the end of the chain
      set end [expr {[llength $chain] - 1}]
      while {$end > 0 && [llength [lmap pattern $not_last {
        if {[string match $pattern [[lindex $chain $end] getName]]} { set pattern } else continue
      }]]} {
        incr end -1
      }
      if {$end != [llength $chain] - 1} {
        set chain [concat [lreplace $chain $end $end] [list [lindex $chain $end]]]
      }

      # Hops between two clock gates' branches
      set gate_hops 0
      set previous ""
      foreach inst $chain {
        set gate [scan_clock_gate [$inst findITerm CLK]]
        if {$previous ne "" && $gate ne $previous} {
          incr gate_hops
        }
        set previous $gate
      }

      # SI of each flop from the previous flop's QN
      set net [scan_head_net $block $in]
      foreach inst $chain {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
          $si disconnect
        }
        $si connect $net
        set qn [$inst findITerm QN]
        set net [$qn getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
          $qn connect $net
        }
      }

      # End cell at the scan_out port, placed at the last flop
      set length [llength $chain]
      set end_master [expr {$length % 2 ? "INVx1_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
      set end_cell [odb::dbInst_create $block [$db findMaster $end_master] "scan_end_$index"]
      [$end_cell findITerm A] connect $net
      set out_bterm [$block findBTerm $out]
      set old_net [$out_bterm getNet]
      if {$old_net ne "NULL"} {
        $out_bterm disconnect
        scan_remove_dead_driver $old_net
      }
      set out_net [odb::dbNet_create $block "scan_end_${index}_out"]
      [$end_cell findITerm Y] connect $out_net
      $out_bterm connect $out_net
      set location [[lindex $chain end] getLocation]
      $end_cell setLocation [lindex $location 0] [lindex $location 1]
      $end_cell setPlacementStatus PLACED

      puts $report [format "%-8d %-14s %-14s %-10s %6d  %s" $index $in $out $clock $length $end_master]
      utl::info FLW 713 "scan_stitch: chain $index $in to $out on $clock, $length flops, $gate_hops hops between gates, ends in $end_master"
      incr index
    }
  }
  close $report
  return $index
}
