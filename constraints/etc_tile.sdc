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
# The budgets count from the reference register, the register nearest the
# mean clock arrival. This file covers the tile from there; the top covers
# the rest, the skew between its register and the reference included, and
# make flat-timing judges that skew against the bounds below (specification,
# section 11.5, Interface budget).
#
#   input, column register to tile pin: budget 480 ps
#     The top's column path at SS with the 5% late derate is about 219 ps:
#     clk to QN of SDFHx1 into 2 fF, 82 ps, and two BUFx4 stages over
#     100 um with 10 fF each, 127 ps, plus 10 ps of derate. The budget holds
#     261 ps beyond it for skew: the reference may lead the column register
#     by up to 261 ps on the setup side at every corner. The tile keeps
#     925 - 30 - 480 = 415 ps from the reference for a pin path. The
#     tightest, feed_valid to the enable of the pin-register gate, had
#     207.1 ps of setup slack at SS under the former 300 ps budget (tile
#     run 8), so 27.1 ps under this one.
#
#   output, tile pin to column register: budget 300 ps
#     Two BUFx4 stages over 100 um, 127 ps, setup of SDFHx1 D, 46 ps, and
#     9 ps of derate: about 182 ps, so the reference may trail the capturing
#     register by up to 118 ps on the setup side.
#
# 100 um is half the spine's height plus half a column's width.
#
# On the hold side an input changes no earlier than 20 ps after the
# reference. The column register's early clock to QN into 1 fF is 68.4,
# 45.1 and 31.6 ps at SS, TT and FF, so the reference may trail the column
# register by at most 48.4, 25.1 and 11.6 ps on the hold side; hold cells
# for more than that belong to the top's budget. Outputs keep 0 ps, since
# the top times its own capture.
#
# scan_en keeps 300 ps: in func it is held at 0, and the flow, which leaves
# it free, sizes its buffer tree to that budget.
#
# The scan ports reach the top's north edge, where the top's budget is
# 2000 ps in shift. Up to 500 ps more covers the route across the die.
source /opt/signoff/sdc.tcl
set etc_tile_reference [at_mean_arrival clk_core]

set etc_tile_inputs  [get_ports {rst_n feed_valid feed_data[*] feed_addr[*]}]
set etc_tile_scan_en [get_ports scan_en]
set etc_tile_outputs [get_ports {feed_ready res_valid res_data[*] res_addr[*]}]
set etc_tile_scan_in  [get_ports {scan_in[*]}]
set etc_tile_scan_out [get_ports {scan_out[*]}]
set etc_tile_scan_budget [dict get {func 300 shift 2500} $etc_tile_mode]

# The flow takes the inputs' hold 20 ps harder than the budget. It reads
# both corners in one session, where at_mean_arrival picks another reference
# register than signoff's sessions of one corner each: in tile run 11 the
# flow's reference at SS came 17.3 ps after sign-off's, and sign-off read
# feed_valid to handoff at -1.5 ps of hold where the flow read +23.4 ps.
set etc_tile_input_min [expr {[info exists ::env(SIGNOFF_MODE)] ? 20 : 0}]

set_input_delay  {*}$etc_tile_reference -max 480 $etc_tile_inputs
set_input_delay  {*}$etc_tile_reference -min $etc_tile_input_min $etc_tile_inputs
set_input_delay  {*}$etc_tile_reference -max 300 $etc_tile_scan_en
set_input_delay  {*}$etc_tile_reference -min $etc_tile_input_min $etc_tile_scan_en
set_output_delay {*}$etc_tile_reference -max 300 $etc_tile_outputs
set_output_delay {*}$etc_tile_reference -min 0   $etc_tile_outputs

set_input_delay  {*}$etc_tile_reference -max $etc_tile_scan_budget $etc_tile_scan_in
set_input_delay  {*}$etc_tile_reference -min 0                     $etc_tile_scan_in
set_output_delay {*}$etc_tile_reference -max $etc_tile_scan_budget $etc_tile_scan_out
set_output_delay {*}$etc_tile_reference -min 0                     $etc_tile_scan_out
