read_db $::env(FLOW_DIR)/$::env(IMAGE_ODB)
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]

# An offscreen window has no size of its own, so the picture needs an area and a resolution.
gui::set_display_controls "Misc/Instances/Names" visible false

# CELLS ONLY
# At 800 pixels the wiring on M1 to M6 hides the cells as fully as the M7 to M9 straps, so every
# net is hidden, not only the upper layers. The session reads no Liberty and can't tell the kinds
# of cell apart, so the registers are highlighted by master to show the bit-slice columns.
if {[info exists ::env(IMAGE_CELLS_ONLY)]} {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isSequential] && ![$master isBlock]} {
        select -type Inst -filter Master=[$master getName] -highlight 3
      }
    }
  }
}

set resolution 0.1
if {[info exists ::env(IMAGE_WIDTH)]} {
  set resolution [expr {([lindex $area 2] - [lindex $area 0]) / $::env(IMAGE_WIDTH)}]
}
save_image -area $area -resolution $resolution [file normalize $::env(FLOW_DIR)/reports/$::env(IMAGE_NAME)]
