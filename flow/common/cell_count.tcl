# =============================================================================
# cell_count.tcl: cell counts and area of a synthesized netlist
# =============================================================================

# Runs as POST_SYNTH_TCL on the mapped netlist and writes
# REPORTS_DIR/synth_cells.txt. logic_cells leaves out buffers and ties, as
# signoff counts them. The area after the scan swap counts each DFFHQNx<n> as
# its SDFHx<n>, which sizes the outline.

set count_block  [ord::get_db_block]
set count_dbu2   [expr {double([$count_block getDbUnitsPerMicron]) ** 2}]
set count_db     [ord::get_db]
set count_cells  0
set count_kinds  {buffers 0 ties 0 inverters 0 flops 0 clock_gates 0}
set count_vt     {R 0 L 0 SL 0}
set count_area   0.0
set count_swap   0.0

foreach inst [$count_block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [expr {[$master getWidth] * [$master getHeight] / $count_dbu2}]
  incr count_cells
  set count_area [expr {$count_area + $area}]

  switch -regexp -- $name {
    {^BUF}    { dict incr count_kinds buffers }
    {^TIE}    { dict incr count_kinds ties }
    {^INV}    { dict incr count_kinds inverters }
    {^DFF}    { dict incr count_kinds flops }
    {^ICG}    { dict incr count_kinds clock_gates }
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
    dict incr count_vt $vt
  }

  if {[regexp {^DFFHQNx([1-3])_} $name -> drive]} {
    set scan [$count_db findMaster SDFHx${drive}_ASAP7_75t_R]
    set area [expr {[$scan getWidth] * [$scan getHeight] / $count_dbu2}]
  }
  set count_swap [expr {$count_swap + $area}]
}

set count_logic [expr {$count_cells - [dict get $count_kinds buffers] - [dict get $count_kinds ties]}]

set count_file [open $::env(REPORTS_DIR)/synth_cells.txt w]
foreach {label value} [list \
    design            $::env(DESIGN_NAME) \
    cells             $count_cells \
    logic_cells       $count_logic \
    buffers           [dict get $count_kinds buffers] \
    ties              [dict get $count_kinds ties] \
    inverters         [dict get $count_kinds inverters] \
    flops             [dict get $count_kinds flops] \
    clock_gates       [dict get $count_kinds clock_gates] \
    rvt_cells         [dict get $count_vt R] \
    lvt_cells         [dict get $count_vt L] \
    slvt_cells        [dict get $count_vt SL] \
    slvt_pct          [format %.1f [expr {100.0 * [dict get $count_vt SL] / max(1, $count_cells)}]] \
    area_um2          [format %.1f $count_area] \
    area_swapped_um2  [format %.1f $count_swap]] {
  puts $count_file [format "%-18s %s" $label $value]
  puts [format "cell_count: %-18s %s" $label $value]
}
close $count_file
