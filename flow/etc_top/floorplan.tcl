# =============================================================================
# floorplan.tcl: die size of the block from its synthesized areas
# =============================================================================

# Runs as PRE_FLOORPLAN_TCL on the synthesized netlist and sets DIE_AREA and
# CORE_AREA for ORFS. The tile rows lie on the north and south core edges,
# and the spine between them is as tall as the utilization target asks. The
# die adds a margin of one row and of 0.432 um, a whole number of sites and
# of M5 tracks, so that the rails on the core's edges stay inside it.
#
#   width  = 4 tile widths + 3 channels of at most TOP_CHANNEL
#   height = 2 tile heights + spine
#   spine  = (cells after scan swap + banks + tile outlines) / utilization
#            / width - 2 tile heights, rounded up to whole rows
#
# The scan swap follows the floorplan, so each DFFHQNx<n> is counted at the
# area of the SDFHx<n> that replaces it.

set floorplan_block [ord::get_db_block]
set floorplan_db    [ord::get_db]
set floorplan_dbu   [$floorplan_block getDbUnitsPerMicron]
set floorplan_site  "NULL"
foreach lib [$floorplan_db getLibs] {
  if {$floorplan_site eq "NULL"} {
    set floorplan_site [$lib findSite $::env(PLACE_SITE)]
  }
}

proc floorplan_um2 {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# -----------------------------------------------------------------------------
# Areas by kind
# -----------------------------------------------------------------------------
set floorplan_cells  0.0
set floorplan_tiles  0.0
set floorplan_banks  0.0
set floorplan_tile   ""
set floorplan_count  {tiles 0 banks 0 cells 0 swapped 0}

foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {$name eq "etc_tile"} {
    set floorplan_tile $master
    set floorplan_tiles [expr {$floorplan_tiles + [floorplan_um2 $master]}]
    dict incr floorplan_count tiles
  } elseif {$name eq "fakeram_256x128"} {
    set floorplan_banks [expr {$floorplan_banks + [floorplan_um2 $master]}]
    dict incr floorplan_count banks
  } else {
    if {[regexp {^DFFHQNx([1-3])_} $name -> drive]} {
      set master [$floorplan_db findMaster SDFHx${drive}_ASAP7_75t_R]
      dict incr floorplan_count swapped
    }
    set floorplan_cells [expr {$floorplan_cells + [floorplan_um2 $master]}]
    dict incr floorplan_count cells
  }
}
if {[dict get $floorplan_count tiles] != 8 || [dict get $floorplan_count banks] != 4} {
  utl::error FLW 741 "floorplan: expected 8 tiles and 4 banks, found $floorplan_count"
}

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
set floorplan_site_w [expr {double([$floorplan_site getWidth]) / $floorplan_dbu}]
set floorplan_row_h  [expr {double([$floorplan_site getHeight]) / $floorplan_dbu}]
set floorplan_tile_w [expr {double([$floorplan_tile getWidth]) / $floorplan_dbu}]
set floorplan_tile_h [expr {double([$floorplan_tile getHeight]) / $floorplan_dbu}]

proc floorplan_lcm {a b} {
  set x $a
  set y $b
  while {$y} {
    lassign [list $y [expr {$x % $y}]] x y
  }
  return [expr {$a / $x * $b}]
}

proc floorplan_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# The column pitch, tile and channel, is a whole number of sites and of
# tracks of the tile's pin layer, so that every copy lands on both grids. The
# channel is the widest that keeps to TOP_CHANNEL.
set floorplan_pin_layer ""
foreach mterm [$floorplan_tile getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND} && $floorplan_pin_layer eq ""} {
    set floorplan_pin_layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
  }
}
set floorplan_grid [floorplan_lcm [$floorplan_site getWidth] [$floorplan_pin_layer getPitch]]
set floorplan_column [expr {$floorplan_grid * floor(
  ($floorplan_tile_w + $::env(TOP_CHANNEL)) * $floorplan_dbu / $floorplan_grid + 1e-6) / $floorplan_dbu}]
set floorplan_width [floorplan_up \
  [expr {3 * $floorplan_column + $floorplan_tile_w}] $floorplan_site_w]
set floorplan_total [expr {$floorplan_cells + $floorplan_banks + $floorplan_tiles}]
set floorplan_core  [expr {$floorplan_total / ($::env(TOP_UTILIZATION) / 100.0)}]
set floorplan_spine [expr {$floorplan_core / $floorplan_width - 2 * [floorplan_up $floorplan_tile_h $floorplan_row_h]}]
set floorplan_spine [floorplan_up [expr {max($floorplan_spine, $::env(TOP_SPINE_MIN))}] $floorplan_row_h]
set floorplan_height [expr {2 * [floorplan_up $floorplan_tile_h $floorplan_row_h] + $floorplan_spine}]

set floorplan_margin_x [expr {$floorplan_grid / double($floorplan_dbu)}]
set floorplan_margin_y $floorplan_row_h
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $floorplan_margin_x $floorplan_margin_y \
  [expr {$floorplan_margin_x + $floorplan_width}] [expr {$floorplan_margin_y + $floorplan_height}]]
set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" [expr {2 * $floorplan_margin_x + $floorplan_width}] \
  [expr {2 * $floorplan_margin_y + $floorplan_height}]]

utl::info FLW 742 [format "floorplan: cells %.1f um2 (%d, %d flops counted as SDFH), banks %.1f um2, tiles %.1f um2" \
  $floorplan_cells [dict get $floorplan_count cells] [dict get $floorplan_count swapped] \
  $floorplan_banks $floorplan_tiles]
utl::info FLW 743 [format "floorplan: tile %.2f x %.2f um, channel %.3f um, spine %.2f um, core %.3f x %.3f um, %.1f%% utilization" \
  $floorplan_tile_w $floorplan_tile_h [expr {$floorplan_column - $floorplan_tile_w}] \
  $floorplan_spine $floorplan_width $floorplan_height \
  [expr {100.0 * $floorplan_total / ($floorplan_width * $floorplan_height)}]]
