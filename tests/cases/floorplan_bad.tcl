read_db $::env(FLOW_DIR)/3_place.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# FACING PAIR BROKEN
set bank [$block findInst {u_rec_bank1\/u_ram}]
set x [[$bank getBBox] xMin]
set y [[$bank getBBox] yMin]
$bank setPlacementStatus PLACED
$bank setOrient MY
$bank setLocation $x $y
$bank setLocation [expr {2 * $x - [[$bank getBBox] xMin]}] $y
$bank setPlacementStatus FIRM

# CELL IN A KEEP-OUT
set macro [[$block findInst {u_org_bank0\/u_ram}] getBBox]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "CORE"} {
    $inst setLocation [expr {[$macro xMax] + $dbu / 2}] [expr {[$macro yMin] + 10 * $dbu}]
    break
  }
}

# PINS ON THE WRONG SIDE AND LAYER
set die [$block getDieArea]
set right [expr {[$die xMax] / double($dbu)}]
place_pin -pin_name {org_tdata[0]} -layer M4 -location [list [expr {$right - 0.12}] 10.020] -pin_size {0.24 0.024}
place_pin -pin_name {cmd_valid} -layer M8 -location {0.5 100.036} -pin_size {1.0 0.5}

write_db $::env(FLOW_DIR)/tests/3_place_bad.odb
