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
