# =============================================================================
# macros.tcl: tiles in two rows about the spine, banks under column 0
# =============================================================================

# Runs as MACRO_PLACEMENT_TCL. Every macro is found by its master and the
# number in its instance name, and placed with place_macro, which puts the
# pins of mirrored copies on the routing tracks too.
#
#   u_tile0 to u_tile3  north row, west to east, MX: pins south to the spine
#   u_tile4 to u_tile7  south row, west to east, R0: pins north to the spine
#   u_bank0 to u_bank3  spine, column 0, R0, side by side west to east, each
#                       with its pin channel on its west edge; the stager lies
#                       west of them at the die edge

proc macro_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set macro_block [ord::get_db_block]
set macro_db    [ord::get_db]
set macro_core  [$macro_block getCoreArea]
set macro_x0    [macro_um [$macro_core xMin]]
set macro_y0    [macro_um [$macro_core yMin]]

# Instances of a master, keyed by the number in the given name pattern
proc macro_find {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    if {![regexp $pattern [$inst getName] -> index]} {
      utl::error FLW 761 "macros: [$inst getName] of $master_name has no index"
    }
    dict set found $index [$inst getName]
  }
  return $found
}

# -----------------------------------------------------------------------------
# Tiles
# -----------------------------------------------------------------------------
set macro_tile   [$macro_db findMaster etc_tile]
set macro_tile_w [macro_um [$macro_tile getWidth]]
set macro_tile_h [macro_um [$macro_tile getHeight]]
set macro_column [expr {([macro_um [$macro_core dx]] - $macro_tile_w) / 3}]
set macro_north  [expr {[macro_um [$macro_core yMax]] - $macro_tile_h}]

set macro_tiles [macro_find etc_tile {u_tile([0-7])$}]
if {[dict size $macro_tiles] != 8} {
  utl::error FLW 762 "macros: [dict size $macro_tiles] tiles found"
}
dict for {index name} $macro_tiles {
  set x [expr {$macro_x0 + ($index % 4) * $macro_column}]
  if {$index < 4} {
    place_macro -macro_name $name -location [list $x $macro_north] -orientation MX
  } else {
    place_macro -macro_name $name -location [list $x $macro_y0] -orientation R0
  }
}

# -----------------------------------------------------------------------------
# Channels between tiles: routing only
# -----------------------------------------------------------------------------
# Above a tile only M7 is free, and it runs north to south, so a net from a
# north pin can only drop straight to the spine. A cell in a channel would
# need a horizontal step over a tile to reach its pin, which no layer offers.
# The rows of both tile bands go, so the channels get no cells and no taps,
# and hard blockages keep the global placer out of them too. Port buffers and
# the APB logic are then placed in the spine under their pins.
set macro_rows 0
foreach row [$macro_block getRows] {
  set box [$row getBBox]
  if {[macro_um [$box yMin]] >= $macro_north - 1e-3 ||
      [macro_um [$box yMax]] <= $macro_y0 + $macro_tile_h + 1e-3} {
    odb::dbRow_destroy $row
    incr macro_rows
  }
}
utl::info FLW 766 "macros: $macro_rows rows removed from the tile bands"

set macro_channels 0
foreach row {0 4} {
  for {set index $row} {$index < $row + 3} {incr index} {
    set west [[[$macro_block findInst [dict get $macro_tiles $index]] getBBox] xMax]
    set east [[$macro_block findInst [dict get $macro_tiles [expr {$index + 1}]]] getBBox]
    odb::dbBlockage_create $macro_block $west [$east yMin] [$east xMin] [$east yMax]
    incr macro_channels
  }
}
utl::info FLW 765 "macros: $macro_channels channels blocked for placement"

# -----------------------------------------------------------------------------
# Banks
# -----------------------------------------------------------------------------
# Centred in the spine on whole rows, as pins.tcl assumes.
set macro_bank   [$macro_db findMaster fakeram_256x128]
set macro_bank_w [macro_um [$macro_bank getWidth]]
set macro_bank_h [macro_um [$macro_bank getHeight]]
set macro_row_h  0.27
set macro_spine  [expr {$macro_north - $macro_y0 - $macro_tile_h}]
set macro_bank_y [expr {$macro_y0 + $macro_tile_h + $macro_row_h * round(
  ($macro_spine - $macro_bank_h) / 2 / $macro_row_h)}]

set macro_banks [macro_find fakeram_256x128 {u_bank([0-3])[./]}]
if {[dict size $macro_banks] != 4} {
  utl::error FLW 763 "macros: [dict size $macro_banks] banks found"
}
dict for {index name} $macro_banks {
  set x [expr {$macro_x0 + $::env(TOP_STAGER_WIDTH) \
                 + $index * ($macro_bank_w + $::env(TOP_BANK_CHANNEL)) + $::env(TOP_BANK_CHANNEL)}]
  place_macro -macro_name $name -location [list $x $macro_bank_y] -orientation R0
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
foreach inst [$macro_block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  utl::info FLW 764 [format "macros: %-16s %-16s %-3s %8.3f %8.3f %8.3f %8.3f" \
    [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
    [macro_um [$box xMin]] [macro_um [$box yMin]] [macro_um [$box xMax]] [macro_um [$box yMax]]]
}
