# =============================================================================
# check_floorplan_damage.tcl: a broken copy for the floorplan check's self-test
# =============================================================================

# Usage: make check-selftest (after the tile's placement).
# Writes results/.../<DAMAGE_DB>_damaged.odb with two faults that
# check_floorplan.tcl must report: the first scan flop's SI cut off its chain,
# and the pin scan_out[1] moved to the south edge.

read_db $::env(RESULTS_DIR)/$::env(DAMAGE_DB).odb
set block [ord::get_db_block]
set die   [$block getDieArea]

# Cut one scan hop
set cut ""
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
      set cut [$inst getName]
      break
    }
  }
}

# Move one pin to the south edge
set bterm [$block findBTerm {scan_out[1]}]
foreach bpin [$bterm getBPins] {
  foreach box [$bpin getBoxes] {
    set layer  [$box getTechLayer]
    set width  [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set x      [$box xMin]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer $x [$die yMin] [expr {$x + $width}] [expr {[$die yMin] + $height}]
  }
}

puts "check_floorplan_damage: SI of $cut cut, scan_out\[1\] moved south"
write_db $::env(RESULTS_DIR)/$::env(DAMAGE_DB)_damaged.odb
