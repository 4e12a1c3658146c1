# =============================================================================
# handoff_timing.tcl: read-back of a netlist, its SPEF and its SDC
# =============================================================================

# A fresh OpenROAD session for one level, mode and corner, through flow_run
# in scripts/handoff.mk. It takes no timing figure. Every fault is printed as
# a FAIL line, and any fault or error ends the session with exit code 1.

set level   $::env(HANDOFF_LEVEL)
set mode    $::env(HANDOFF_MODE)
set corner  $::env(HANDOFF_CORNER)
set views   $::env(HANDOFF_VIEWS)
set out     $::env(HANDOFF_CHECK_OUT)
set netlist $views/$level.v
set spef    $views/${level}_$corner.spef
set sdc     $views/${level}_${mode}_$corner.sdc
file mkdir $out

set report [open $out/timing_${level}_${mode}_$corner.txt w]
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

# Messages of one step, printed as they come and kept for the verdict
proc warnings_of {script} {
  utl::teeStringBegin
  set failed [catch {uplevel 1 $script} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    stop $message
  }
  return [regexp -all -inline -line {^\[(?:WARNING|ERROR)[^\n]*} $text]
}

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# Kit LEF and Liberty as the flow reads them: SC_LEF and the other threshold
# voltages' among ADDITIONAL_LEFS, and the corner's WC, TC or BC files.
set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) \
  [lsearch -all -inline -glob $::env(ADDITIONAL_LEFS) */asap7sc7p5t_28_*]]
set liberty $::env($::env(HANDOFF_KIT)_NLDM_LIB_FILES)
if {$level eq "etc_top"} {
  lappend lefs $::env(BANK_LEF) $::env(HANDOFF_TILE_LEF)
  lappend liberty $::env(BANK_LIB) $::env(HANDOFF_TILE_LIBERTY)
}
foreach file [concat $lefs $liberty $netlist $spef $sdc] {
  if {![file readable $file]} {
    stop "missing $file"
  }
}

foreach file $lefs {
  read_lef $file
}
foreach file $liberty {
  read_liberty $file
}

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
set messages [warnings_of {
  read_verilog $netlist
  link_design $level
}]
foreach message $messages {
  fault "netlist: $message"
}
set instances 0
set unlinked {}
foreach instance [sta::network_leaf_instances] {
  incr instances
  if {[[$instance cell] liberty_cell] eq "NULL"} {
    lappend unlinked [get_full_name $instance]
  }
}
if {[llength $unlinked]} {
  fault "netlist: [llength $unlinked] instances without a Liberty cell ([lrange $unlinked 0 4])"
}
say "netlist $netlist: $level, $instances leaf instances, [llength [get_ports *]] ports"

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# A driver with no load has nothing to annotate (the clock tree's dummy
# loads): such drivers are counted, not failed.
set messages [warnings_of {
  read_spef $spef
}]
foreach message $messages {
  fault "SPEF: $message"
}

proc load_count {pin} {
  set count 0
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      incr count
    }
  }
  $connected finish
  return $count
}

utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
set unannotated {}
set partial {}
set unloaded 0
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set section unannotated
  } elseif {[regexp {^Found \d+ partially} $line]} {
    set section partial
  } elseif {[regexp {^ (\S+)$} $line -> driver]} {
    set pin [sta::find_pin $driver]
    if {$pin ne "NULL" && ![load_count $pin]} {
      incr unloaded
    } elseif {$section eq "unannotated"} {
      lappend unannotated $driver
    } else {
      lappend partial $driver
    }
  }
}
if {$section ne "partial"} {
  stop "unread annotation report: $annotation"
}
if {[llength $unannotated]} {
  fault "SPEF: [llength $unannotated] drivers with loads not annotated ([lrange $unannotated 0 4])"
}
if {[llength $partial]} {
  fault "SPEF: [llength $partial] drivers partly annotated ([lrange $partial 0 4])"
}
say "SPEF $spef: [llength $unannotated] drivers with a load unannotated, [llength $partial] partly annotated,\
  $unloaded drivers without a load"

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
set messages [warnings_of {
  read_sdc $sdc
}]
foreach message $messages {
  fault "SDC: $message"
}

# A register without a clock, or with two, a loop or a generated clock that
# can't be traced is a fault. Ports without a delay (the asynchronous resets
# carry a max delay alone) and endpoints left unconstrained (in shift, where
# case analysis holds scan_en) belong to the constraints as signed off, and
# are counted, not failed.
utl::redirectStringBegin
check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks
set setup [string trim [utl::redirectStringEnd]]
foreach line [lrange [split $setup \n] 0 9] {
  fault "SDC: check_setup: $line"
}
utl::redirectStringBegin
check_setup -verbose -no_input_delay -no_output_delay
set undelayed [lmap line [split [utl::redirectStringEnd] \n] { expr {[regexp {^  (\S+)$} $line -> port] ? $port : [continue]} }]
utl::redirectStringBegin
check_setup -unconstrained_endpoints
set unconstrained 0
regexp {There are (\d+) unconstrained endpoints} [utl::redirectStringEnd] -> unconstrained
say "SDC $sdc: clocks [lmap clock [all_clocks] { get_name $clock }], [llength [all_registers]] registers,\
  check_setup [expr {$setup eq "" ? "clean" : "not clean"}], ports without an input or output delay:\
  [expr {[llength $undelayed] ? $undelayed : "none"}], $unconstrained unconstrained endpoints"

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
if {$faults} {
  say "timing $level $mode $corner: $faults faults"
  close $report
  exit 1
}
say "timing $level $mode $corner: pass"
close $report
