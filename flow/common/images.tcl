# =============================================================================
# images.tcl: placement and global route pictures of one database
# =============================================================================

# Usage:
#   in a hook, with the design loaded:  layout_images $dir $stem
#   through flow.mk:                    make flow-<level>-images-<stem>
#
# Writes <stem>_placement.png (cells by kind, pins, no wires) and
# <stem>_congestion.png (the global route's congestion map over the cells).
# The map is empty unless the session has run or read the global route.

proc layout_images_draw {dir stem} {
  set height     [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  set resolution [expr {$height / 800.0}]

  gui::clear_highlights -1
  gui::clear_selections
  gui::fit

  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution $resolution $dir/${stem}_placement.png

  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  save_image -resolution $resolution $dir/${stem}_congestion.png
  gui::set_display_controls "Heat Maps/Routing Congestion" visible false
}

proc layout_images {dir stem} {
  file mkdir $dir
  gui::show "layout_images_draw $dir $stem" false
  utl::info FLW 751 "layout_images: $dir/${stem}_placement.png, ${stem}_congestion.png"
}

if {[info exists ::env(IMAGE_DB)]} {
  source $::env(SCRIPTS_DIR)/load.tcl
  lassign [find_sdc_file $::env(IMAGE_DB).odb] image_stage image_sdc
  load_design $::env(IMAGE_DB).odb [file tail $image_sdc]
  if {$image_stage >= 5 && [file exists $::env(RESULTS_DIR)/route.guide]} {
    log_cmd read_guides $::env(RESULTS_DIR)/route.guide
  }
  layout_images $::env(IMAGE_DIR) $::env(IMAGE_DB)
}
