# =============================================================================
# spine_cells.tcl: standard cells kept off the tiles and channels
# =============================================================================

# Usage, in a placement hook:
#   source $::env(FLOW_LEVEL)/spine_cells.tcl
#   spine_cells
#
# Above a tile only M7 is free for signals, and no row lies there; the
# channels between tiles are blocked for placement. The global placer and the
# resizer can still leave a cell there, such as the port buffer of a north
# pin, whose nearest legal site is then a tile height away, beyond the
# legalizer's reach. Each such cell moves straight to the spine edge of its
# tile row, under its pin, so that legalization moves it only a little.

proc spine_cells {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]

  # Tile rows and the blocked channels between them
  set areas {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "etc_tile"} {
      lappend areas [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    lappend areas [$blockage getBBox]
  }

  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [$inst isFixed]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach area $areas {
      if {$x < [$area xMin] || $x > [$area xMax] || $y < [$area yMin] || $y > [$area yMax]} continue
      if {[$area yMin] > [$core yMin]} {
        set y [expr {[$area yMin] - [$box getDY]}]
      } else {
        set y [$area yMax]
      }
      $inst setLocation [$box xMin] $y
      incr moved
      break
    }
  }
  utl::info FLW 781 "spine_cells: $moved cells moved to the spine"
  return $moved
}
