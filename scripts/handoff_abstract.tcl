# =============================================================================
# handoff_abstract.tcl: the block's Liberty at one corner, and its LEF
# =============================================================================

# One OpenROAD session a corner, through flow_run in scripts/handoff.mk. With
# several corners loaded, write_timing_model gives every view the slow
# clock-to-output. The SDC is read with ETC_ABSTRACT set, which must leave
# out set_driving_cell: the model would otherwise count that driver into
# every arc.

set corner  $::env(HANDOFF_CORNER)
set out     $::env(HANDOFF_OUT)
set design  etc_top
file mkdir $out

proc stop {reason} {
  puts "error: $reason"
  exit 1
}

# Kit Liberty of the corner as the flow reads it (WC, TC or BC), the banks'
# typical view and the tile's view of the corner
set liberty [concat $::env($::env(HANDOFF_KIT)_NLDM_LIB_FILES) $::env(BANK_LIB) \
  $::env(HANDOFF_TILE_LIBERTY)]

foreach file [concat $::env(HANDOFF_DB) $::env(HANDOFF_SPEF) $::env(HANDOFF_SDC) $liberty] {
  if {![file readable $file]} {
    stop "missing $file"
  }
}

# -----------------------------------------------------------------------------
# Design, one corner
# -----------------------------------------------------------------------------
foreach file $liberty {
  read_liberty $file
}
read_db $::env(HANDOFF_DB)
if {[[ord::get_db_block] getName] ne $design} {
  stop "the database holds [[ord::get_db_block] getName], not $design"
}

# The SDC's corner-dependent settings follow the view's corner, as signoff
# names it. SIGNOFF_MODE stays unset: func, with scan_en free.
set ::clock_tree_built 1
set ::env(ETC_ABSTRACT) 1
set ::env(SIGNOFF_CORNER) $corner
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)

# The constraints as the timer holds them must drive no port.
set held $out/${design}_${corner}.held.sdc
write_sdc -no_timestamp $held
set channel [open $held]
set driven [regexp -all -line {^set_driving_cell} [read $channel]]
close $channel
file delete $held
if {$driven > 0} {
  stop "$::env(HANDOFF_SDC) sets a driving cell on $driven ports with ETC_ABSTRACT set"
}

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
# The model holds the block's own insertion delay, not a source latency.
set_clock_latency -source 0 [all_clocks]
set lib_file $out/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $lib_file

# write_timing_model gives the block's supply ports as plain inputs. Each
# becomes a pg_pin of its LEF use (POWER or GROUND), and the library gains
# a voltage_map at its nominal voltage, so that the view's ports match the
# LEF's pins by use.
set supplies {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set use [$bterm getSigType]
  if {$use in {POWER GROUND}} {
    dict set supplies [$bterm getName] $use
  }
}
if {![dict size $supplies]} {
  stop "the database has no supply port"
}
set channel [open $lib_file]
set text [read $channel]
close $channel
if {![regexp {\n  nom_voltage\s*:\s*([0-9.]+);\n} $text -> voltage]} {
  stop "$lib_file has no nom_voltage"
}
set maps ""
dict for {name use} $supplies {
  set pattern "\n( *)pin\\(\"$name\"\\) \\{\n *direction : input;\n *capacitance : \[0-9.\]+;\n *\\}"
  if {![regexp -indices $pattern $text whole indent]} {
    stop "$lib_file has no input pin $name to make a pg_pin"
  }
  set pad [string range $text {*}$indent]
  set type [expr {$use eq "POWER" ? "primary_power" : "primary_ground"}]
  set group "\n${pad}pg_pin(\"$name\") {\n${pad}  voltage_name : $name;\n${pad}  pg_type : $type;\n${pad}}"
  set text [string replace $text [lindex $whole 0] [lindex $whole 1] $group]
  append maps "  voltage_map ($name, [expr {$use eq "POWER" ? $voltage : "0.0"}]);\n"
}
regsub {(\n  nom_voltage\s*:\s*[0-9.]+;\n)} $text "\\1$maps" text
set channel [open $lib_file w]
puts -nonewline $channel $text
close $channel
puts "written $lib_file, supplies [dict keys $supplies] as pg_pin"

if {$::env(HANDOFF_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
  puts "written $::env(HANDOFF_LEF)"
}
