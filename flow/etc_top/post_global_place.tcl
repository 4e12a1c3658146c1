# =============================================================================
# post_global_place.tcl: cells into the spine, scan chains, north nets held
# =============================================================================

source $::env(FLOW_LEVEL)/spine_cells.tcl
spine_cells

# Three chains take the clk_core flops and one the pclk flops. No chain may
# end on the first stage of a synchronizer.
source $::env(FLOW_COMMON)/scan_stitch.tcl
scan_stitch $::env(SCAN_CHAINS) $::env(REPORTS_DIR)/scan_chains.txt {*_sync.stage1*}

# The net from a north pin to its port buffer runs straight over a tile on
# M7. It is held as it is, since a repair buffer on it would land over the
# tile, where no row lies.
set place_block [ord::get_db_block]
set place_north [[$place_block getDieArea] yMax]
set place_held  0
foreach bterm [$place_block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  lassign [$bterm getFirstPinLocation] found x y
  if {$y < $place_north - 1000} continue
  set cells [lsort -unique [lmap iterm [$net getITerms] {[$iterm getInst] getName}]]
  if {[llength $cells] != 1} continue
  if {![string match BUF* [[[$place_block findInst [lindex $cells 0]] getMaster] getName]]} continue
  $net setDoNotTouch 1
  incr place_held
}
utl::info FLW 782 "post_global_place: $place_held north pin nets held"
