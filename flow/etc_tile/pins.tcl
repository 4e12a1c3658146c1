# =============================================================================
# pins.tcl: tile signal pins on the north edge, in spine order
# =============================================================================

# The tile faces the spine with its north edge (R0 in the south row, MX in the
# north row, which keeps the west-to-east order). The column stage of the feed
# arrives from the west and the results leave to the east, so the feed pins
# take the west part of the edge and the result pins the east part. The clock
# and reset sit at the middle, under the spine's clock tap. Chain 0 runs
# through the west half of the tile and chain 1 through the east half, so
# scan_out[0] and scan_in[1] also sit at the middle.

proc bus_bits {name low high} {
  set bits {}
  for {set i $low} {$i <= $high} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

set pin_order [concat \
  {scan_in[0]} scan_en feed_valid \
  [bus_bits feed_addr 0 23] \
  [bus_bits feed_data 0 191] \
  {scan_out[0]} clk_core rst_n {scan_in[1]} \
  [bus_bits feed_data 192 383] \
  feed_ready res_valid \
  [bus_bits res_addr 0 23] \
  [bus_bits res_data 0 63] \
  {scan_out[1]}]

# -----------------------------------------------------------------------------
# Every signal port once
# -----------------------------------------------------------------------------
set pin_block [ord::get_db_block]
set pin_ports {}
foreach bterm [$pin_block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend pin_ports [$bterm getName]
  }
}
set pin_missing [lmap name $pin_ports {
  if {$name in $pin_order} continue
  set name
}]
set pin_unknown [lmap name $pin_order {
  if {$name in $pin_ports} continue
  set name
}]
if {[llength $pin_missing] || [llength $pin_unknown]} {
  utl::error FLW 731 "pins: not in the order: $pin_missing; not ports: $pin_unknown"
}

# -----------------------------------------------------------------------------
# Evenly spaced on M5 tracks
# -----------------------------------------------------------------------------
# The pins span the core's width less 1 um at each end.
set pin_layer  [[ord::get_db_tech] findLayer M5]
set pin_tracks [[$pin_block findTrackGrid $pin_layer] getGridX]
set pin_core   [$pin_block getCoreArea]
set pin_die    [$pin_block getDieArea]
set pin_margin [expr {[$pin_block getDbUnitsPerMicron] * 1}]
set pin_usable [lmap x $pin_tracks {
  if {$x < [$pin_core xMin] + $pin_margin || $x > [$pin_core xMax] - $pin_margin} continue
  set x
}]
set pin_step  [expr {([llength $pin_usable] - 1) / ([llength $pin_order] - 1)}]
set pin_first [expr {([llength $pin_usable] - 1 - $pin_step * ([llength $pin_order] - 1)) / 2}]
utl::info FLW 732 "pins: [llength $pin_order] pins on M5, one every $pin_step tracks"

set pin_index $pin_first
foreach name $pin_order {
  set x [ord::dbu_to_microns [lindex $pin_usable $pin_index]]
  set y [ord::dbu_to_microns [$pin_die yMax]]
  place_pin -pin_name $name -layer M5 -location [list $x $y] -force_to_die_boundary
  incr pin_index $pin_step
}
