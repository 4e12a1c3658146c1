# =============================================================================
# grt_parasitics.tcl: estimated parasitics and netlist of a global-routed stage
# =============================================================================

# Usage, through scripts/flat.mk (make flat-timing-grt):
#   make flow-etc_top-run RUN_SCRIPT=flow/common/grt_parasitics.tcl \
#     GRT_DB=5_1_grt GRT_OUT=<folder>
#
# Loads results/.../<GRT_DB>.odb with its SDC and the platform's RC, and
# writes <GRT_OUT>/grt_slow.spef and grt_fast.spef from the global routes
# (estimate_parasitics -global_routing, one file per corner), for flat
# timing at global route. The figures are estimates: they are judged against
# sign-off's parasitics of a routed build of the same flow (runs/).

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(GRT_DB).odb $::env(GRT_DB).sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing -spef_file $::env(GRT_OUT)/grt.spef
utl::info FLW 790 "grt_parasitics: $::env(GRT_OUT)/grt_*.spef from $::env(GRT_DB)"
