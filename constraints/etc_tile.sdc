# =============================================================================
# etc_tile.sdc: encoder tile constraints, modes func and shift
# =============================================================================

# Times in ps, capacitances in fF, as in the kit's Liberty.

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# signoff names the mode in SIGNOFF_MODE. The flow reads this file without it,
# as func with scan_en left free, so that shift paths also get hold repair.
set etc_tile_mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set etc_tile_mode $::env(SIGNOFF_MODE)
}

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
set etc_tile_period [dict get {func 925 shift 10000} $etc_tile_mode]

create_clock -name clk_core -period $etc_tile_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

# -----------------------------------------------------------------------------
# Scan enable
# -----------------------------------------------------------------------------
if {[info exists ::env(SIGNOFF_MODE)]} {
  # scan_en holds the mode: 0 selects D in func, 1 selects SI in shift
  set_case_analysis [expr {$etc_tile_mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# -----------------------------------------------------------------------------
# Port loads and drivers
# -----------------------------------------------------------------------------
set_load 5 [all_outputs]

# The abstract views are written with ETC_ABSTRACT set, since
# write_timing_model would count this driver into every arc of the view.
if {![info exists ::env(ETC_ABSTRACT)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# Every data port faces a register of the top's column stage in the spine.
# That register and the tile's pin register are clocked within 10 ps of each
# other. The top's share of a cycle, at SS with the 5% late derate:
#
#   input, column register to tile pin
#     clk to QN, SDFHx1, 2 fF                   82 ps
#     two BUFx4 stages over 100 um, 10 fF each  127 ps
#     interface skew                             10 ps
#     5% derate                                  10 ps
#     total                                     229 ps, budget 300 ps
#
#   output, tile pin to column register
#     two BUFx4 stages over 100 um, 10 fF each  127 ps
#     setup, SDFHx1 D                            46 ps
#     interface skew                             10 ps
#     5% derate                                   9 ps
#     total                                     192 ps, budget 300 ps
#
# 100 um is half the spine's height plus half a column's width. The tile keeps
# 925 - 30 - 300 = 595 ps for a pin register's input or output path.
#
# On the hold side an input changes no earlier than the column register's
# clk to QN at FF, 35.4 ps into 1 fF (33.6 ps with the 5% early derate), less
# the 10 ps interface skew: 20 ps. Hold cells for more than that belong to the
# top's budget. Outputs keep 0 ps, since the top times its own capture.
#
# The scan ports reach the top's north edge, where the top's budget is
# 2000 ps in shift. Up to 500 ps more covers the route across the die.
source /opt/signoff/sdc.tcl
set etc_tile_reference [at_mean_arrival clk_core]

set etc_tile_inputs  [get_ports {rst_n feed_valid feed_data[*] feed_addr[*] scan_en}]
set etc_tile_outputs [get_ports {feed_ready res_valid res_data[*] res_addr[*]}]
set etc_tile_scan_in  [get_ports {scan_in[*]}]
set etc_tile_scan_out [get_ports {scan_out[*]}]
set etc_tile_scan_budget [dict get {func 300 shift 2500} $etc_tile_mode]

set_input_delay  {*}$etc_tile_reference -max 300 $etc_tile_inputs
set_input_delay  {*}$etc_tile_reference -min 20  $etc_tile_inputs
set_output_delay {*}$etc_tile_reference -max 300 $etc_tile_outputs
set_output_delay {*}$etc_tile_reference -min 0   $etc_tile_outputs

set_input_delay  {*}$etc_tile_reference -max $etc_tile_scan_budget $etc_tile_scan_in
set_input_delay  {*}$etc_tile_reference -min 0                     $etc_tile_scan_in
set_output_delay {*}$etc_tile_reference -max $etc_tile_scan_budget $etc_tile_scan_out
set_output_delay {*}$etc_tile_reference -min 0                     $etc_tile_scan_out
