# =============================================================================
# clock_report.tcl: insertion delay and skew of one level
# =============================================================================

# One sta session per level and corner, with inputs in CLOCK_* environment
# variables. The top links its tiles as their Liberty views, so its register
# figures are the top's own flops; the tiles' and banks' clock pins are listed
# apart. Times in ps.

set level   $::env(CLOCK_LEVEL)
set corner  $::env(CLOCK_CORNER)
set liberty $::env(CLOCK_LIBERTY)
set netlist $::env(CLOCK_NETLIST)
set spef    $::env(CLOCK_SPEF)
set sdc     $::env(CLOCK_SDC)
set output  $::env(CLOCK_REPORT)

# Hard macros, reported by clock pin
set macro_cells {etc_tile fakeram_256x128}

foreach path [concat $liberty [list $netlist $sdc] [expr {$spef eq "" ? {} : [list $spef]}]] {
  if {![file readable $path]} {
    puts "error: missing $path"
    exit 1
  }
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
foreach file $liberty {
  read_liberty $file
}
set_cmd_units -time ps -capacitance fF
read_verilog $netlist
link_design -no_black_boxes $level

file mkdir [file dirname $output]
set annotation "not read, wires count zero (development run)"
if {$spef ne ""} {
  read_spef $spef
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [string trim [sta::redirect_string_end]]
}

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc

# -----------------------------------------------------------------------------
# Arrivals
# -----------------------------------------------------------------------------
# Midway between the early and late analyses, so that the symmetric derates
# of the constraints cancel
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  return [expr {($early + $late) / 2.0}]
}

proc ps {value} {
  return [format %.1f $value]
}

# Register clock pins by clock, macros left out
set sinks {}
foreach pin [all_registers -clock_pins] {
  set cell [get_property [$pin instance] ref_name]
  if {$cell in $macro_cells} continue
  foreach clock [get_property $pin clocks] {
    dict lappend sinks [get_name $clock] [list [arrival $pin] [get_full_name $pin]]
  }
}

set report [open $output w]
puts $report "Clock insertion delay and skew of $level, corner $corner, mode func"
puts $report ""
puts $report "Inputs"
puts $report [format "  %-12s %d files, first %s" liberty [llength $liberty] [lindex $liberty 0]]
puts $report [format "  %-12s %s" netlist $netlist]
puts $report [format "  %-12s %s" parasitics [expr {$spef eq "" ? "none" : $spef}]]
foreach line [split $annotation \n] {
  puts $report [format "  %-12s %s" "" $line]
}
puts $report [format "  %-12s %s" constraints $sdc]
puts $report ""
puts $report "Register clock pins, ps (arrival midway between early and late)"
puts $report [format "  %-10s %7s %9s %9s %9s %9s" clock sinks min mean max skew]

set means {}
set ordered {}
dict for {clock entries} $sinks {
  set sorted [lsort -real -index 0 $entries]
  dict set ordered $clock $sorted
  set times  [lmap entry $sorted {lindex $entry 0}]
  set mean   [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict set means $clock $mean
  puts $report [format "  %-10s %7d %9s %9s %9s %9s" $clock [llength $times] \
    [ps [lindex $times 0]] [ps $mean] [ps [lindex $times end]] \
    [ps [expr {[lindex $times end] - [lindex $times 0]}]]]
}
dict for {clock sorted} $ordered {
  puts $report [format "  %-10s earliest %s at %s" $clock [ps [lindex $sorted 0 0]] [lindex $sorted 0 1]]
  puts $report [format "  %-10s latest   %s at %s" $clock [ps [lindex $sorted end 0]] [lindex $sorted end 1]]
}

# -----------------------------------------------------------------------------
# Macro clock pins
# -----------------------------------------------------------------------------
set macros {}
foreach macro_cell $macro_cells {
  foreach cell [get_cells -quiet * -filter "ref_name == $macro_cell"] {
    lappend macros [get_full_name $cell]
  }
}
if {[llength $macros]} {
  puts $report ""
  puts $report "Macro clock pins, ps (lead is the clock's mean register arrival less the pin's)"
  puts $report [format "  %-16s %-16s %-18s %-8s %9s %9s" instance cell pin clock arrival lead]
  foreach name [lsort -dictionary $macros] {
    set cell [get_property [get_cells $name] ref_name]
    foreach pin [get_pins $name/* -filter "direction == input && is_clock == 1"] {
      foreach clock [get_property $pin clocks] {
        set clock [get_name $clock]
        set time [arrival $pin]
        set lead [expr {[dict exists $means $clock] ? [ps [expr {[dict get $means $clock] - $time}]] : "-"}]
        puts $report [format "  %-16s %-16s %-18s %-8s %9s %9s" $name $cell \
          [get_full_name $pin] $clock [ps $time] $lead]
      }
    }
  }
}
close $report
puts "clock report written to $output"
