read_db $::env(FLOW_DIR)/3_place.odb
set block [ord::get_db_block]
set site [[[lindex [$block getRows] 0] getSite] getWidth]

# SLICE REGISTER MOVED
# Legalization would leave the register placed a few sites off its slot.
set inst [$block findInst {g_lane\[2\].u_lane\/cur_rows\[300\]$_DFF_P_}]
if {$inst eq "NULL"} { error "g_lane\[2\].u_lane/cur_rows\[300\] is not in the database" }
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 5 * $site}] $y

file mkdir $::env(FLOW_DIR)/tests
write_db $::env(FLOW_DIR)/tests/3_place_bitslice_bad.odb
