# =============================================================================
# check_floorplan.tcl: placed design and flow settings against the floorplan
# =============================================================================

# Usage, from the project's root:
#   make flow-<level>-check-<stem>        for example flow-etc_tile-check-3_place
#
# Runs in an ORFS session of the level, so the level's config.mk is in the
# environment. Holds results/.../<stem>.odb and those settings to the level's
# targets below, which come from the requirements and the architecture, and
# prints one PASS or FAIL line a target. Any FAIL ends the session with exit
# code 1. Scan chains are checked from global placement on (stage 3).

source $::env(PROJECT_ROOT)/scripts/utilization.tcl

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
set check_targets {
  etc_tile {
    aspect           2.0
    utilization      62
    pin_edge         north
    pin_layers       {M3 M5}
    west_pins        {feed_valid feed_addr* feed_data*}
    east_pins        {feed_ready res_valid res_addr* res_data*}
    middle_pins      {clk_core rst_n}
    supply_layer     M6
    top_layer        M6
    macros           {}
    plain_flops      {}
    chains           2
  }
}

set check_level $::env(CHECK_LEVEL)
if {![dict exists $check_targets $check_level]} {
  puts "FAIL targets: no targets for $check_level"
  exit 1
}
set target [dict get $check_targets $check_level]
set check_failed 0

proc check_result {name ok detail} {
  global check_failed
  puts [format "%s %-16s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr check_failed
  }
}

read_db $::env(RESULTS_DIR)/$::env(CHECK_DB).odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set stage [string index $::env(CHECK_DB) 0]
proc um {value} {
  return [ord::dbu_to_microns $value]
}

# -----------------------------------------------------------------------------
# Flow settings
# -----------------------------------------------------------------------------
set limits [read [open $::env(PROJECT_ROOT)/signoff/$check_level.limits.toml]]
set limit_layer ""
regexp {top_layer\s*=\s*"(\w+)"} $limits -> limit_layer
check_result settings_layer \
  [expr {$::env(MAX_ROUTING_LAYER) eq [dict get $target top_layer] && $limit_layer eq [dict get $target top_layer]}] \
  "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER), limits $limit_layer, target [dict get $target top_layer]"
check_result settings_corners \
  [expr {$::env(CORNER) eq "WC" && "slow" in $::env(CORNERS) && "fast" in $::env(CORNERS)}] \
  "CORNER $::env(CORNER), CORNERS $::env(CORNERS)"
check_result settings_vt [expr {[lindex $::env(ASAP7_USE_VT) 0] eq "RVT"}] \
  "ASAP7_USE_VT $::env(ASAP7_USE_VT), flops and clock buffers from the first"
check_result settings_dont_use \
  [expr {[lsearch -glob $::env(DONT_USE_CELLS) DFFHQx4*] >= 0 && [lsearch -exact $::env(DONT_USE_CELLS) SDF*] < 0 && [lsearch -exact $::env(DONT_USE_CELLS) ICG*] < 0}] \
  "DONT_USE_CELLS bars DFFHQx4, allows SDFH and ICG"

# -----------------------------------------------------------------------------
# Outline and utilization
# -----------------------------------------------------------------------------
set aspect [expr {double([$die dx]) / [$die dy]}]
check_result outline [expr {abs($aspect - [dict get $target aspect]) < 0.005 * [dict get $target aspect]}] \
  [format "die %.2f x %.2f um, %.3f:1, target %s:1, long edge horizontal" [um [$die dx]] [um [$die dy]] $aspect [dict get $target aspect]]

set floorplan_property [odb::dbDoubleProperty_find $block floorplan_utilization_pct]
if {$floorplan_property eq "NULL"} {
  check_result utilization 0 "no utilization recorded after scan swap and taps"
} else {
  set floorplan_value [$floorplan_property getValue]
  check_result utilization [expr {abs($floorplan_value - [dict get $target utilization]) <= 1.0}] \
    [format "%.2f%% after scan swap and taps, target %s%% +-1; %.2f%% in %s" \
      $floorplan_value [dict get $target utilization] [utilization_pct] $::env(CHECK_DB)]
}

# -----------------------------------------------------------------------------
# Keep-outs: every cell inside the core
# -----------------------------------------------------------------------------
set outside {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
}
check_result keep_outs [expr {![llength $outside]}] "[llength $outside] cells outside the core [lrange $outside 0 4]"

# -----------------------------------------------------------------------------
# Macros and their orientation
# -----------------------------------------------------------------------------
set macro_faults {}
set macro_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macro_count
  set master [[$inst getMaster] getName]
  if {![dict exists [dict get $target macros] $master] || [$inst getOrient] ni [dict get $target macros $master]} {
    lappend macro_faults "[$inst getName] $master [$inst getOrient]"
  }
}
check_result macros [expr {![llength $macro_faults]}] "$macro_count macros; not allowed: [lrange $macro_faults 0 4]"

# -----------------------------------------------------------------------------
# Pins: side, layer, spine order; supply pins
# -----------------------------------------------------------------------------
set edge_coordinate [dict get {north yMax south yMin east xMax west xMin} [dict get $target pin_edge]]
set pin_faults {}
set pin_x {}
set supply_faults {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne [dict get $target supply_layer]} {
          lappend supply_faults "$name on $layer"
        }
        continue
      }
      set touches [expr {[$box $edge_coordinate] == [$die $edge_coordinate]}]
      if {!$touches || $layer ni [dict get $target pin_layers]} {
        lappend pin_faults "$name $layer"
      }
      dict set pin_x $name [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
check_result pin_sides [expr {![llength $pin_faults]}] \
  "[dict size $pin_x] signal pins on the [dict get $target pin_edge] edge on [dict get $target pin_layers]; off: [lrange $pin_faults 0 4]"
check_result supply_pins [expr {![llength $supply_faults]}] \
  "supply pins on [dict get $target supply_layer]; off: [lrange $supply_faults 0 4]"

proc pins_x {pin_x patterns} {
  set found {}
  dict for {name x} $pin_x {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $x
      }
    }
  }
  return $found
}
set west   [pins_x $pin_x [dict get $target west_pins]]
set east   [pins_x $pin_x [dict get $target east_pins]]
set middle [pins_x $pin_x [dict get $target middle_pins]]
set third  [expr {[$die dx] / 3}]
check_result pin_order \
  [expr {[llength $west] && [llength $east] && [tcl::mathfunc::max {*}$west] < [tcl::mathfunc::min {*}$east]
         && [tcl::mathfunc::min {*}$middle] > [$die xMin] + $third && [tcl::mathfunc::max {*}$middle] < [$die xMax] - $third}] \
  [format "feed pins to %.1f um, result pins from %.1f um, clock and reset in the middle third" \
    [um [tcl::mathfunc::max {*}$west]] [um [tcl::mathfunc::min {*}$east]]]

# -----------------------------------------------------------------------------
# Routing layers in the database
# -----------------------------------------------------------------------------
# A routed wire is read through the decoder: dbWire has no shape list here.
set top_level [[$tech findLayer [dict get $target top_layer]] getRoutingLevel]
set high {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    if {[[$decoder getLayer] getRoutingLevel] > $top_level} {
      lappend high [$net getName]
      break
    }
  }
}
check_result routing_layers [expr {![llength $high]}] \
  "[llength $high] signal nets above [dict get $target top_layer] [lrange $high 0 4]"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
set plain {}
set scan_flops {}
set other_vt {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set allowed [lmap pattern [dict get $target plain_flops] {
    if {[string match $pattern [$inst getName]] || [string match $pattern $master]} { set pattern } else continue
  }]
  if {[string match DFF* $master] && ![llength $allowed]} {
    lappend plain [$inst getName]
  }
  if {[string match SDFH* $master]} {
    lappend scan_flops $inst
  }
  if {[regexp {^(SDFH|ICG)} $master] && ![string match *_R $master]} {
    lappend other_vt "[$inst getName] $master"
  }
}
check_result scan_swap [expr {![llength $plain] && [llength $scan_flops]}] \
  "[llength $scan_flops] SDFH, [llength $plain] plain flops left [lrange $plain 0 4]"
check_result flop_vt [expr {![llength $other_vt]}] "scan flops and clock gates RVT; others: [lrange $other_vt 0 4]"

# Next stop of a chain: from a net through buffers and inverters to scan
# inputs and output ports. Returns {kind object inversions} items.
proc scan_next {net} {
  set found {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inversions
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $inversions]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$inversions + [string match INV* $master]}]]
        }
      }
    }
  }
  return $found
}

if {$stage >= 3} {
  set chain_faults {}
  set visited {}
  set lengths {}
  foreach chain $::env(SCAN_CHAINS) {
    lassign [split $chain :] in out clock
    set net [[$block findBTerm $in] getNet]
    set length 0
    set inversions 0
    set ended 0
    while {$net ne "NULL" && $length <= [llength $scan_flops]} {
      set stops [scan_next $net]
      set flops [lmap stop $stops {if {[lindex $stop 0] eq "flop"} {set stop} else continue}]
      set ports [lmap stop $stops {if {[lindex $stop 0] eq "port" && [lindex $stop 1] eq $out} {set stop} else continue}]
      if {[llength $flops] == 1 && ![llength $ports]} {
        lassign [lindex $flops 0] kind inst path_inversions
        set name [$inst getName]
        if {[dict exists $visited $name]} {
          lappend chain_faults "$name twice"
          break
        }
        dict set visited $name 1
        incr length
        incr inversions [expr {$path_inversions + 1}]
        set net [[$inst findITerm QN] getNet]
      } elseif {[llength $ports] == 1 && ![llength $flops]} {
        incr inversions [lindex $ports 0 2]
        set ended 1
        break
      } else {
        lappend chain_faults "$in: after $length flops, [llength $flops] scan inputs and [llength $ports] ports follow"
        break
      }
    }
    if {$ended && $inversions % 2} {
      lappend chain_faults "$in to $out inverts"
    }
    if {!$ended && ![llength $chain_faults]} {
      lappend chain_faults "$in never reaches $out"
    }
    dict lappend lengths $clock $length
  }
  set unbalanced [dict filter $lengths script {clock values} {
    expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values] > 1}
  }]
  set unchained [expr {[llength $scan_flops] - [dict size $visited]}]
  check_result scan_chains \
    [expr {[llength $::env(SCAN_CHAINS)] == [dict get $target chains] && ![llength $chain_faults] && !$unchained
           && ![dict size $unbalanced]}] \
    "[llength $::env(SCAN_CHAINS)] chains, target [dict get $target chains], lengths by clock $lengths; $unchained unchained; [lrange $chain_faults 0 2]"
} else {
  puts "SKIP scan_chains      not stitched before global placement"
}

puts "check_floorplan: $check_level $::env(CHECK_DB), $check_failed failed"
if {$check_failed} {
  exit 1
}
