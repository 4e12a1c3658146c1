# =============================================================================
# clock_leaf.tcl: clock leaf nets that reach far sinks
# =============================================================================

# A leaf net's slew at its far sinks grows with the wire. In top run 19 the
# stager's input branch had leaf nets from a BUFx12 at x = 42 um to flops at
# x = 86 to 115 um, and signoff read 93.0 ps at their clock pins at TT
# against 60 ps. A leaf net is a clock net whose loads are all clock pins of
# flops; nets into clock gates are left alone, since a change there would
# move a whole gated branch.
#
#   clock_leaf_move  reach_um           placement stage: the driver of a leaf
#                                       net with a sink beyond reach_um moves
#                                       to the middle of its sinks' box, which
#                                       keeps the tree's depth
#   clock_leaf_split reach_um cell      routed stage (ECO): each group of far
#                                       sinks gets a buffer of its own

# Leaf nets with a sink farther than reach from the driver, as
# {net driver loads dummies}, distances in database units. In top run 22 the
# stager's leaf nets each held one dummy load, an INVx3 at the driver, and so
# failed the leaf test: their drivers stayed at x = 44 um.
proc clock_leaf_nets {reach} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set loads {}
    set dummies {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      # The tree builder's dummy loads (clkload*) balance the driver's load
      # and travel with it.
      if {[string match clkload* [$inst getName]]} {
        lappend dummies $inst
        continue
      }
      if {[$master isBlock] || [string match ICG* [$master getName]]
          || [[$iterm getMTerm] getName] ne "CLK"} {
        set leaf 0
        break
      }
      lappend loads $iterm
    }
    if {!$leaf || $driver eq "" || [llength $loads] < 2} continue
    if {![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set far 0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
        set far 1
        break
      }
    }
    if {$far} {
      lappend nets [list $net $driver $loads $dummies]
    }
  }
  return $nets
}

proc clock_leaf_move {reach_um} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set moved 0
  foreach entry [clock_leaf_nets [expr {$reach_um * $dbu}]] {
    lassign $entry net driver loads dummies
    set x0 1e30
    set y0 1e30
    set x1 -1e30
    set y1 -1e30
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      set x0 [expr {min($x0, $x)}]
      set y0 [expr {min($y0, $y)}]
      set x1 [expr {max($x1, $x)}]
      set y1 [expr {max($y1, $y)}]
    }
    foreach inst [concat [list [$driver getInst]] $dummies] {
      $inst setLocation [expr {round(($x0 + $x1) / 2)}] [expr {round(($y0 + $y1) / 2)}]
      $inst setPlacementStatus PLACED
    }
    incr moved
  }
  utl::info FLW 760 "clock_leaf_move: $moved leaf drivers moved to their sinks, reach $reach_um um"
  return $moved
}

proc clock_leaf_split {reach_um cell} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set reach [expr {$reach_um * $dbu}]
  set buffers 0
  set nets [clock_leaf_nets $reach]
  foreach entry $nets {
    lassign $entry net driver loads dummies
    lassign [$driver getAvgXY] found driver_x driver_y
    set groups {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach} continue
      dict lappend groups "[expr {int(floor($x / $reach))}] [expr {int(floor($y / $reach))}]" $iterm
    }
    dict for {cell_key iterms} $groups {
      set sum_x 0.0
      set sum_y 0.0
      set pins {}
      foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
      set count [llength $iterms]
      set location [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
      insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
        -buffer_name clock_leaf -net_name clock_leaf_net
      incr buffers
    }
  }
  utl::info FLW 761 "clock_leaf_split: [llength $nets] leaf nets with sinks beyond $reach_um um, $buffers buffers added"
  return $buffers
}

# -----------------------------------------------------------------------------
# Port registers off the mean
# -----------------------------------------------------------------------------
# signoff's port_skew item holds every register at a data port within 5% of
# the period (46.25 ps) of its clock's mean register arrival. On the clean
# build's top (run 24) two stager port registers sat 67 ps after the mean at
# SS, on leaf nets whose drivers the leaf move had carried into the stager
# strip. clock_port_releaf moves such a register's clock pin to a leaf net of
# the same gated branch within reach_um whose sinks arrive nearest the mean,
# if that brings it within bound_ps. Arrivals are the slow corner's, midway
# between early and late, as signoff's SDC helper takes them. Returns the
# moved instances and the leaf nets that they left.

# The clock gate or root above a clock net: buffers and inverters are passed.
proc clock_branch_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "port:[$net getName]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return "cell:[$inst getName]"
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return "cell:[$inst getName]"
    }
    set net $input
  }
  return "deep:[$net getName]"
}

# Register instance names at data ports, scan and reset ports left out
proc clock_port_register_names {} {
  set names {}
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![regexp {^(scan_|rst|presetn|test)} [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![regexp {^scan_} [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  set pins {}
  if {[llength $inputs]} {
    lappend pins {*}[get_fanout -from $inputs -endpoints_only -flat]
  }
  if {[llength $outputs]} {
    lappend pins {*}[get_fanin -to $outputs -startpoints_only -flat]
  }
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && $iterm ne ""} {
      dict set names [[$iterm getInst] getName] [$iterm getInst]
    }
  }
  return [dict values $names]
}

proc clock_port_releaf {bound_ps reach_um} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set reach [expr {$reach_um * $dbu}]
  set ports [clock_port_register_names]
  set arrival {}
  set means {}
  dict for {clock pins} [::clock_arrival::latencies] {
    set sum 0.0
    set count 0
    dict for {pin corners} $pins {
      if {![dict exists $corners slow]} continue
      set time [expr {[dict get $corners slow] * 1e12}]
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} continue
      dict set arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [list $clock $time]
      set sum [expr {$sum + $time}]
      incr count
    }
    if {$count} {
      dict set means $clock [expr {$sum / $count}]
    }
  }
  # Leaf nets: clock nets driven by a buffer whose loads are all register
  # clock pins with a known arrival; by branch root, with their mean arrival
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set sum 0.0
    set count 0
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {[string match clkload* [[$iterm getInst] getName]]} continue
      if {![dict exists $arrival $name]} {
        set leaf 0
        break
      }
      set sum [expr {$sum + [lindex [dict get $arrival $name] 1]}]
      incr count
    }
    if {!$leaf || !$count} continue
    lassign [$driver getAvgXY] found x y
    dict lappend leaves [clock_branch_root $net] [list $net [expr {$sum / $count}] $x $y]
  }
  set moved {}
  set left {}
  foreach inst $ports {
    set inst_name [$inst getName]
    foreach iterm [$inst getITerms] {
      set name "$inst_name/[[$iterm getMTerm] getName]"
      if {![dict exists $arrival $name]} continue
      lassign [dict get $arrival $name] clock time
      set mean [dict get $means $clock]
      if {abs($time - $mean) <= $bound_ps} continue
      set net [$iterm getNet]
      set root [clock_branch_root $net]
      if {![dict exists $leaves $root]} continue
      lassign [$iterm getAvgXY] found px py
      set best ""
      set best_off [expr {abs($time - $mean)}]
      foreach candidate [dict get $leaves $root] {
        lassign $candidate other other_time x y
        if {[$other getName] eq [$net getName]} continue
        if {abs($x - $px) + abs($y - $py) > $reach} continue
        set off [expr {abs($other_time - $mean)}]
        if {$off < $best_off} {
          set best $other
          set best_off $off
        }
      }
      if {$best eq "" || $best_off > $bound_ps} {
        utl::warn FLW 768 [format "clock_port_releaf: %s at %+.1f ps from the mean, no leaf within %s um of its branch is nearer" \
          $name [expr {$time - $mean}] $reach_um]
        continue
      }
      $iterm disconnect
      $iterm connect $best
      lappend moved $inst
      lappend left $net
      utl::info FLW 769 [format "clock_port_releaf: %s from %s (%+.1f ps) to %s (%+.1f ps from the mean)" \
        $name [$net getName] [expr {$time - $mean}] [$best getName] $best_off]
    }
  }
  utl::info FLW 770 "clock_port_releaf: [llength $moved] port registers moved, bound $bound_ps ps"
  return [list $moved $left]
}
