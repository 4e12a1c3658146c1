# =============================================================================
# utilization.tcl: cell, tap and macro area over the core area
# =============================================================================

# The project's utilization measure: the area of every placed instance except
# fill and decap cells, over the core area. Taps and macros count; a
# hardened tile counts with its outline.
#
# Sourced, it defines utilization_pct for the loaded design. Run through
# flow.mk, it loads one database and prints the figure:
#   make flow-<level>-utilization-<stem>

proc utilization_pct {} {
  set block [ord::get_db_block]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  return [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
}

if {[info exists ::env(UTILIZATION_DB)]} {
  read_db $::env(RESULTS_DIR)/$::env(UTILIZATION_DB).odb
  puts [format "utilization_pct %.2f" [utilization_pct]]
}
