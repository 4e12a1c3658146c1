# =============================================================================
# handoff_lef_lib.tcl: read-back of the block's LEF and Liberty views
# =============================================================================

# A fresh OpenROAD session, through flow_run in scripts/handoff.mk. Every
# fault is printed as a FAIL line, and any fault or error ends the session
# with exit code 1.

set design  etc_top
set views   $::env(HANDOFF_VIEWS)
set out     $::env(HANDOFF_CHECK_OUT)
set lef     $views/$design.lef
set netlist $views/$design.v
set corners {SS TT FF}
set kits    {SS WC TT TC FF BC}
file mkdir $out

set report [open $out/lef_lib.txt w]
set faults 0

proc say {text} {
  puts $::report $text
  puts $text
}

proc fault {text} {
  say "FAIL $text"
  incr ::faults
}

proc stop {reason} {
  say "error: $reason"
  close $::report
  exit 1
}

foreach corner $corners {
  set liberty($corner) $views/${design}_$corner.lib
}

# The kit's cell LEFs are SC_LEF and the other threshold voltages'
# among ADDITIONAL_LEFS, which also holds the tile and the banks.
set kit_lefs [concat $::env(SC_LEF) [lsearch -all -inline -glob $::env(ADDITIONAL_LEFS) */asap7sc7p5t_28_*]]
set inputs [concat $::env(TECH_LEF) $kit_lefs $lef $netlist]
foreach corner $corners {
  lappend inputs $liberty($corner) {*}$::env([dict get $kits $corner]_NLDM_DFF_LIB_FILE)
}
foreach file $inputs {
  if {![file readable $file]} {
    stop "missing $file"
  }
}

# -----------------------------------------------------------------------------
# Ports of each view
# -----------------------------------------------------------------------------
# Bus ports are expanded to one name a bit, as LEF writes them.
read_lef $::env(TECH_LEF)
foreach file $kit_lefs {
  read_lef $file
}
read_lef $lef

set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  stop "$lef holds no macro $design"
}
set lef_pins {}
set lef_supplies {}
set pin_layers {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set lef_supplies [$mterm getName] [string tolower [$mterm getSigType]]
    continue
  }
  lappend lef_pins [$mterm getName]
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne "NULL"} {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
  }
  if {![dict size $layers]} {
    fault "LEF: pin [$mterm getName] has no shape"
  }
  foreach layer [dict keys $layers] {
    dict incr pin_layers $layer
  }
}
set obstructions {}
foreach box [$master getObstructions] {
  if {[$box getTechLayer] ne "NULL"} {
    dict incr obstructions [[$box getTechLayer] getName]
  }
}
if {![dict size $obstructions]} {
  fault "LEF: macro $design has no obstruction"
}
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
say "LEF $lef: macro $design, class [$master getType],\
  [expr {double([$master getWidth]) / $micron}] x [expr {double([$master getHeight]) / $micron}] um,\
  [llength $lef_pins] signal pins"
say "  signal pins by layer: $pin_layers"
say "  supply pins: $lef_supplies"
if {![dict size $lef_supplies]} {
  fault "LEF: macro $design has no supply pin"
}
say "  obstructions by layer: $obstructions"

# Ports of the module in the netlist view, from its declarations
set channel [open $netlist]
set text [read $channel]
close $channel
set start [lsearch -regexp [split $text \n] "^module\\s+$design\\M"]
if {$start < 0} {
  stop "$netlist holds no module $design"
}
set netlist_ports {}
foreach line [lrange [split $text \n] $start end] {
  if {[regexp {^\s*endmodule} $line]} {
    break
  }
  if {![regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?\\?(\S+)\s*;} $line -> direction range name]} {
    continue
  }
  if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
    for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
      lappend netlist_ports "$name\[$bit\]"
    }
  } else {
    lappend netlist_ports $name
  }
}
say "netlist $netlist: module $design, [llength $netlist_ports] ports"

define_corners {*}$corners
foreach corner $corners {
  foreach file $::env([dict get $kits $corner]_NLDM_DFF_LIB_FILE) {
    read_liberty -corner $corner $file
  }
  read_liberty -corner $corner $liberty($corner)
}

# Ports and arcs of one corner's cell: the arcs as from, to and role, so
# that the three corners can be compared.
proc liberty_view {corner} {
  set library [sta::find_liberty ${::design}_$corner]
  if {$library eq "NULL"} {
    stop "$::liberty($corner) holds no library ${::design}_$corner"
  }
  set cell [$library find_liberty_cell $::design]
  if {$cell eq "NULL"} {
    stop "$::liberty($corner) holds no cell $::design"
  }
  set ports {}
  set directions {}
  set supplies {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    set direction [sta::liberty_port_direction $port]
    if {$direction in {power ground}} {
      dict set supplies [$port name] $direction
    } elseif {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        set member [$members next]
        lappend ports [$member name]
        dict set directions [$member name] [sta::liberty_port_direction $member]
      }
      $members finish
    } else {
      lappend ports [$port name]
      dict set directions [$port name] [sta::liberty_port_direction $port]
    }
  }
  $iterator finish
  set arcs {}
  foreach arc_set [$cell timing_arc_sets] {
    set from [$arc_set from]
    lappend arcs [list [expr {$from eq "NULL" ? "-" : [$from name]}] [[$arc_set to] name] [$arc_set role]]
  }
  return [list $ports $directions [lsort -unique $arcs] $supplies]
}

proc compare {what names reference reference_name} {
  set missing [lmap name $reference { expr {$name in $names ? [continue] : $name} }]
  set extra   [lmap name $names { expr {$name in $reference ? [continue] : $name} }]
  if {[llength $names] != [llength $reference]} {
    fault "$what has [llength $names] ports, $reference_name [llength $reference]"
  }
  if {[llength $missing]} {
    fault "$what lacks [join $missing { }], which $reference_name has"
  }
  if {[llength $extra]} {
    fault "$what has [join $extra { }], which $reference_name lacks"
  }
}

compare "netlist $design" $netlist_ports $lef_pins "the LEF macro"

# -----------------------------------------------------------------------------
# Arcs of each corner
# -----------------------------------------------------------------------------
foreach corner $corners {
  lassign [liberty_view $corner] ports directions arcs supplies
  set arcs_of($corner) $arcs
  say "Liberty $liberty($corner): cell $design, [llength $ports] signal ports, [llength $arcs] arc sets,\
    supplies $supplies"
  compare "Liberty $corner" $ports $lef_pins "the LEF macro"
  # Supplies are pg_pins of the LEF pins' use: a supply given as a signal
  # port is a fault of its own as well as a count mismatch above.
  dict for {name use} $lef_supplies {
    if {![dict exists $supplies $name]} {
      fault "Liberty $corner has no pg_pin $name, a $use pin of the LEF macro"
    } elseif {[dict get $supplies $name] ne $use} {
      fault "Liberty $corner gives $name as [dict get $supplies $name], the LEF macro as $use"
    }
  }
  dict for {name use} $supplies {
    if {![dict exists $lef_supplies $name]} {
      fault "Liberty $corner has pg_pin $name, which the LEF macro lacks"
    }
  }

  set roles {}
  foreach arc $arcs {
    lassign $arc from to role
    dict lappend roles $to "$role<$from"
  }
  set outputs 0
  set timed_outputs 0
  set input_groups {}
  foreach port $ports {
    set found [expr {[dict exists $roles $port] ? [dict get $roles $port] : {}}]
    set clocks_out [lmap entry $found { expr {[string match {Reg Clk to Q<*} $entry] ? [lindex [split $entry <] 1] : [continue]} }]
    set setup [llength [lsearch -all $found setup<*]]
    set hold  [llength [lsearch -all $found hold<*]]
    if {[dict get $directions $port] eq "output"} {
      incr outputs
      if {[llength $clocks_out]} {
        incr timed_outputs
      } else {
        fault "Liberty $corner: output $port has no arc from a clock"
      }
    } elseif {[lsearch -glob $found {*clock tree path*}] < 0} {
      set kind [expr {$setup && $hold ? "setup and hold" : $setup ? "setup only" : $hold ? "hold only" : "no check"}]
      dict lappend input_groups $kind $port
    }
  }
  say "  outputs with an arc from a clock: $timed_outputs of $outputs"
  dict for {kind names} $input_groups {
    set shown [expr {[llength $names] > 8 ? "[join [lrange $names 0 7] { }] ..." : [join $names { }]}]
    say "  inputs with $kind: [llength $names] ($shown)"
  }
}

# Each corner is its own session, so the three must agree arc for arc.
foreach corner {TT FF} {
  if {$arcs_of($corner) ne $arcs_of(SS)} {
    set only_ss [lmap arc $arcs_of(SS) { expr {$arc in $arcs_of($corner) ? [continue] : $arc} }]
    set only_it [lmap arc $arcs_of($corner) { expr {$arc in $arcs_of(SS) ? [continue] : $arc} }]
    fault "Liberty $corner and SS differ in arcs: [llength $only_ss] only at SS, [llength $only_it] only at $corner ([lrange [concat $only_ss $only_it] 0 3])"
  }
}

# -----------------------------------------------------------------------------
# Wrapper: registers around six ports
# -----------------------------------------------------------------------------
# Ports as port, bit, width, direction and clock
set wrapped {
  s_axis_tdata  0 128 input  clk_core
  m_blk_ready   - 1   input  clk_core
  apb_psel      - 1   input  pclk
  m_blk_valid   - 1   output clk_core
  s_axis_tready - 1   output clk_core
  apb_prdata    0 32  output pclk
}
set flop DFFHQNx1_ASAP7_75t_R
set wrapper $out/${design}_wrapper.v
set channel [open $wrapper w]
puts $channel "module ${design}_wrapper (clk_core, pclk, d, q);"
puts $channel "  input clk_core;"
puts $channel "  input pclk;"
puts $channel "  input \[2:0\] d;"
puts $channel "  output \[2:0\] q;"
set connections [list ".clk_core(clk_core)" ".pclk(pclk)"]
set launch 0
set capture 0
foreach {port bit width direction clock} $wrapped {
  set net [expr {$bit eq "-" ? "w_$port" : "w_$port\[$bit\]"}]
  puts $channel "  wire [expr {$width > 1 ? "\[[expr {$width - 1}]:0\] " : ""}]w_$port;"
  lappend connections ".$port\(w_$port\)"
  if {$direction eq "input"} {
    puts $channel "  $flop launch_$port (.CLK($clock), .D(d\[$launch\]), .QN($net));"
    incr launch
  } else {
    puts $channel "  $flop capture_$port (.CLK($clock), .D($net), .QN(q\[$capture\]));"
    incr capture
  }
}
puts $channel "  $design u_block ([join $connections {, }]);"
puts $channel "endmodule"
close $channel

read_verilog $wrapper
link_design ${design}_wrapper
create_clock -name clk_core -period 925 [get_ports clk_core]
create_clock -name pclk -period 5000 [get_ports pclk]
set_propagated_clock [all_clocks]

# The wrapper's registers are clocked at the ports with no tree, so the
# slacks below hold the block's own insertion delay. They show that a path
# is timed, and are no timing result.
foreach corner $corners {
  foreach {port bit width direction clock} $wrapped {
    set pin  [get_pins "u_block/[expr {$bit eq "-" ? $port : "$port\[$bit\]"}]"]
    set name [get_full_name $pin]
    if {$direction eq "output"} {
      set edges [get_timing_edges -from [get_pins u_block/$clock] -to $pin]
      if {![llength $edges]} {
        fault "$corner: no arc from u_block/$clock to $name"
        continue
      }
    }
    foreach side {max min} {
      set check [dict get {max setup min hold} $side]
      if {$direction eq "input"} {
        set ends [find_timing_paths -to $pin -path_delay $side -scenes $corner]
      } else {
        set ends [find_timing_paths -through $pin -path_delay $side -scenes $corner]
      }
      if {![llength $ends]} {
        fault "$corner: no $check path at $name"
        continue
      }
      set path_end [lindex $ends 0]
      set first [get_full_name [get_property [lindex [get_property $path_end points] 0] pin]]
      set end   [get_full_name [get_property $path_end endpoint]]
      set launch [get_name [get_property $path_end startpoint_clock]]
      set capture [get_name [get_property $path_end endpoint_clock]]
      set slack [get_property $path_end slack]
      if {$direction eq "input" && ($end ne $name || $capture ne $clock)} {
        fault "$corner: the $check path to $name ends at $end on $capture, not at $name on $clock"
      } elseif {$direction eq "output" && ($first ne $name || $launch ne $clock)} {
        fault "$corner: the $check path through $name starts at $first on $launch, not at $name on $clock"
      } elseif {![string is double -strict $slack] || abs($slack) > 1e6} {
        fault "$corner: the $check path at $name has no finite slack ($slack)"
      } else {
        say "$corner [format %-5s $check] [format %-24s $name] from [format %-28s $first] to [format %-28s $end] slack [format %7.1f $slack] ps"
      }
    }
  }
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
if {$faults} {
  say "lef_lib: $faults faults"
  close $report
  exit 1
}
say "lef_lib: pass"
close $report
