# =============================================================================
# post_global_place.tcl: cells into the spine, scan chains, north nets held
# =============================================================================

source $::env(FLOW_LEVEL)/spine_cells.tcl
spine_cells

# Three chains take the clk_core flops and one the pclk flops. No chain may
# end on the first stage of a synchronizer. Each chain runs through one clock
# gate's flops before the next: stitched by location alone (runs 16 to 18),
# hops between gated branches left thousands of scan hops within 10 ps of
# hold at the fast corner, and hold repair put about 3,400 buffers on them.
source $::env(FLOW_COMMON)/scan_stitch.tcl
scan_stitch $::env(SCAN_CHAINS) $::env(REPORTS_DIR)/scan_chains.txt {*_sync.stage1*} 1

# The net from a north input pin to its port buffer runs straight over a
# tile on M7. It is held as it is, since a repair buffer on it would land
# over the tile, where no row lies. Output nets stay free: run 17 held the
# scan end cell's net to scan_out[17], whose BUFx2 then drove 150 um at a
# slew of 0.388 ns (SS), over the 0.32 ns limit.
set place_block [ord::get_db_block]
set place_north [[$place_block getDieArea] yMax]
set place_held  0
foreach bterm [$place_block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  if {[$bterm getIoType] ne "INPUT"} continue
  lassign [$bterm getFirstPinLocation] found x y
  if {$y < $place_north - 1000} continue
  set cells [lsort -unique [lmap iterm [$net getITerms] {[$iterm getInst] getName}]]
  if {[llength $cells] != 1} continue
  if {![string match BUF* [[[$place_block findInst [lindex $cells 0]] getMaster] getName]]} continue
  $net setDoNotTouch 1
  incr place_held
}
utl::info FLW 782 "post_global_place: $place_held north pin nets held"
