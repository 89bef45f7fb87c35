read_db $::env(FLOW_DIR)/$::env(IMAGE_ODB)
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]

# An offscreen window has no size of its own, so the picture needs an area and a resolution.
gui::set_display_controls "Misc/Instances/Names" visible false
if {[info exists ::env(IMAGE_CELLS_ONLY)]} {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
}
set resolution 0.1
if {[info exists ::env(IMAGE_WIDTH)]} {
  set resolution [expr {([lindex $area 2] - [lindex $area 0]) / $::env(IMAGE_WIDTH)}]
}
save_image -area $area -resolution $resolution [file normalize $::env(FLOW_DIR)/reports/$::env(IMAGE_NAME)]
