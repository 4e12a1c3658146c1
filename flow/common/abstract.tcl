# =============================================================================
# abstract.tcl: LEF and one corner's Liberty of a hardened level
# =============================================================================

# Usage, through flow.mk, once for each corner:
#   make flow-etc_tile-abstract ABSTRACT_SOURCE=5_1_grt
#
# One session holds one corner (CORNERS names it), since with several loaded
# write_timing_model gives every view the slow clock-to-output. The SDC is
# read with ETC_ABSTRACT set, which leaves out set_driving_cell: the model
# would otherwise count that driver into every arc.

source $::env(SCRIPTS_DIR)/util.tcl

set abstract_stem   $::env(ABSTRACT_DB)
set abstract_corner [lindex $::env(CORNERS) 0]
set abstract_dir    $::env(ABSTRACT_DIR)
set abstract_stage  [string index $abstract_stem 0]
file mkdir $abstract_dir

# -----------------------------------------------------------------------------
# Design, one corner
# -----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(RESULTS_DIR)/$abstract_stem.odb
source $::env(PLATFORM_DIR)/setRC.tcl

if {$abstract_stage >= 4} {
  set ::clock_tree_built 1
}
set ::env(ETC_ABSTRACT) 1
log_cmd read_sdc $::env(LEVEL_SDC)

# A routed database brings its extracted parasitics; before detailed routing
# the placement estimate stands in.
if {[file exists $::env(RESULTS_DIR)/$abstract_stem.spef]} {
  log_cmd read_spef $::env(RESULTS_DIR)/$abstract_stem.spef
} else {
  log_cmd estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
# The model holds the tile's own insertion delay, not a source latency.
set_clock_latency -source 0 [all_clocks]
log_cmd write_timing_model -library_name $::env(DESIGN_NAME)_$abstract_corner \
  $abstract_dir/$::env(DESIGN_NAME)_$abstract_corner.lib
if {$abstract_corner eq "slow"} {
  log_cmd write_abstract_lef -bloat_occupied_layers $abstract_dir/$::env(DESIGN_NAME).lef
}
