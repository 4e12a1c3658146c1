# =============================================================================
# check_floorplan_damage.tcl: a broken copy for the floorplan check's self-test
# =============================================================================

# Usage: make check-selftest (after the tile's placement), or
# make check-selftest-top (after the block's placement).
# Writes <DAMAGE_DIR>/<DAMAGE_DB>_damaged.odb with two faults that
# check_floorplan.tcl must report: the first scan flop's SI cut off its chain,
# and the pin DAMAGE_PIN moved to the DAMAGE_EDGE edge. The defaults are the
# tile's: RESULTS_DIR, scan_out[1] and south.

read_db $::env(RESULTS_DIR)/$::env(DAMAGE_DB).odb
set block [ord::get_db_block]
set die   [$block getDieArea]

set damage_dir  [expr {[info exists ::env(DAMAGE_DIR)]  ? $::env(DAMAGE_DIR)  : $::env(RESULTS_DIR)}]
set damage_pin  [expr {[info exists ::env(DAMAGE_PIN)]  ? $::env(DAMAGE_PIN)  : "scan_out\[1\]"}]
set damage_edge [expr {[info exists ::env(DAMAGE_EDGE)] ? $::env(DAMAGE_EDGE) : "south"}]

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

# Move one pin to another edge, keeping its shape and its place along the
# edge's axis
set bterm [$block findBTerm $damage_pin]
if {$bterm eq "NULL"} {
  puts "check_floorplan_damage: no pin $damage_pin"
  exit 1
}
foreach bpin [$bterm getBPins] {
  foreach box [$bpin getBoxes] {
    set layer  [$box getTechLayer]
    set width  [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set x      [$box xMin]
    set y      [$box yMin]
    switch $damage_edge {
      south   { set y [$die yMin] }
      north   { set y [expr {[$die yMax] - $height}] }
      west    { set x [$die xMin] }
      east    { set x [expr {[$die xMax] - $width}] }
      default {
        puts "check_floorplan_damage: no edge $damage_edge"
        exit 1
      }
    }
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer $x $y [expr {$x + $width}] [expr {$y + $height}]
  }
}

puts "check_floorplan_damage: SI of $cut cut, $damage_pin moved $damage_edge"
file mkdir $damage_dir
write_db $damage_dir/$::env(DAMAGE_DB)_damaged.odb
