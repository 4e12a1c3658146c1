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
write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
puts "written $out/${design}_$corner.lib"

if {$::env(HANDOFF_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
  puts "written $::env(HANDOFF_LEF)"
}
