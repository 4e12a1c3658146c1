# =============================================================================
# pdn.tcl: block power grid, M1 to M9, fed from the bump field
# =============================================================================

# The spine's cells take M1 and M2 rails under M5 and M6 straps. M7 straps
# cross the whole die: over the tiles they land on the tiles' M6 straps, in
# the spine on the spine's M6. M8 and M9 form the mesh under the bumps.
#
# The bump field has VDD and VSS bumps each on a 50 um square grid, VDD at
# (25 + 50i, 25 + 50j) um and VSS offset by 25 um in both axes, each under a
# 16 um pad. Three M9 straps of the pad's net lie under every pad column, 6 um
# apart, so the pad feeds three straps.

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Block grid
# -----------------------------------------------------------------------------
# pdngen counts an offset from the core's corner to a strap's centre line.
# The positions below are die coordinates, as the bump field and pins.tcl
# use them, so the core's corner comes off each offset.
set pdn_core [[ord::get_db_block] getCoreArea]
set pdn_x0   [ord::dbu_to_microns [$pdn_core xMin]]
set pdn_y0   [ord::dbu_to_microns [$pdn_core yMin]]

# The M9 straps are the block's supply pins, where the bumps land.
define_pdn_grid -name block -voltage_domains CORE -pins M9

add_pdn_stripe -grid block -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid block -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 and M7 straps follow the patterns that pins.tcl keeps its north pins
# clear of; M7 crosses the tiles as well as the spine. pdngen draws VSS
# first, then VDD.
foreach pdn_layer {M5 M7} {
  lassign $::env(TOP_${pdn_layer}_STRAP) pdn_width pdn_pitch pdn_first pdn_next
  add_pdn_stripe -grid block -layer $pdn_layer -width $pdn_width \
    -spacing [expr {$pdn_next - $pdn_width}] -pitch $pdn_pitch -offset [expr {$pdn_first - $pdn_x0}]
}

# The feed runs east on M6, so the spine's M6 straps are half as dense as
# the kit's.
add_pdn_stripe -grid block -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513

add_pdn_stripe -grid block -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset [expr {2.0 - $pdn_y0}]

# M9 under the bump columns: VDD at x = 25 + 50i, VSS at x = 50 + 50i
foreach {pdn_net pdn_column} {VDD 25.0 VSS 50.0} {
  foreach pdn_shift {-6.0 0.0 6.0} {
    add_pdn_stripe -grid block -layer M9 -nets $pdn_net -width 1.6 -pitch 50.0 \
      -offset [expr {$pdn_column + $pdn_shift - $pdn_x0}]
  }
}

# Via cut pitches that the kit's deck accepts on the wide straps
add_pdn_connect -grid block -layers {M1 M2}
add_pdn_connect -grid block -layers {M2 M5}
add_pdn_connect -grid block -layers {M5 M6}
add_pdn_connect -grid block -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid block -layers {M7 M8}
add_pdn_connect -grid block -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# Banks: M4 supply pins, reached by the M5 straps above them
# -----------------------------------------------------------------------------
define_pdn_grid -name bank -voltage_domains CORE -macro -cells fakeram_256x128 \
  -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid bank -layers {M4 M5}

# -----------------------------------------------------------------------------
# Tiles: M6 supply pins, reached by the M7 straps above them
# -----------------------------------------------------------------------------
define_pdn_grid -name tile -voltage_domains CORE -macro -cells etc_tile
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078
