# =============================================================================
# post_pdn.tcl: tile utilization after scan swap and taps
# =============================================================================

# The figure is kept in the database, where the floorplan check reads it at
# every later stage.
source $::env(PROJECT_ROOT)/scripts/utilization.tcl
set floorplan_utilization [utilization_pct]
odb::dbDoubleProperty_create [ord::get_db_block] floorplan_utilization_pct $floorplan_utilization
utl::info FLW 741 [format "utilization after scan swap and taps: %.2f%% (target %s%%)" \
  $floorplan_utilization $::env(TARGET_UTILIZATION)]
