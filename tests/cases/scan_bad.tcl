set scan_dir $::env(SCAN_DIR)
read_db $scan_dir/3_place.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Chain lists give names without the database's escapes.
set insts [dict create]
foreach inst [$block getInsts] { dict set insts [string map {\\ {}} [$inst getName]] $inst }
set chains [dict create]
set listing [open $scan_dir/scan_chains.txt]
gets $listing
while {[gets $listing line] >= 0} {
  lassign $line chain order name
  dict lappend chains $chain $name
}
close $listing
proc chain_flop {chain order} {
  dict get $::insts [lindex [dict get $::chains $chain] $order]
}
set loose [odb::dbNet_create $block scan_bad_enable]

# Each defect adds the text of the miss that the check must print for it.
set expected [open $scan_dir/tests/scan_bad_expected.txt w]
proc flat {inst} { string map {\\ {}} [$inst getName] }

# CLOCK GATE OFF SCAN_EN
set gate [$block findInst {u_cfg_cdc\/u_hold_gate\/u_icg}]
[$gate findITerm SE] disconnect
[$gate findITerm SE] connect $loose
puts $expected "SE of u_cfg_cdc/u_hold_gate/u_icg is not on scan_en"

# SCAN FLOP OFF SCAN_EN
set flop [chain_flop 4 10]
[$flop findITerm SE] disconnect
[$flop findITerm SE] connect $loose
puts $expected "SE of [flat $flop] is not on scan_en"

# FLOP OF THE OTHER DOMAIN IN A CHAIN
set flop [chain_flop 2 20]
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect [[$block findBTerm axil_clk] getNet]
puts $expected "chain 2 mixes clock domains"

# PLAIN FLOP IN A CHAIN
set flop [chain_flop 5 30]
set name [$flop getName]
$flop rename "${name}_scan"
set plain [odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_L] $name]
foreach pin {D CLK QN} { [$plain findITerm $pin] connect [[$flop findITerm $pin] getNet] }
$plain setLocation [[$flop getBBox] xMin] [[$flop getBBox] yMin]
$plain setPlacementStatus PLACED
odb::dbInst_destroy $flop
puts $expected "[flat $plain] (DFFHQNx1_ASAP7_75t_L) is not a scan flop"
puts $expected "chain 5 stops after"

# CHAIN ENDING ON A SYNCHRONIZER FIRST STAGE
set stage [$block findInst {u_cfg_cdc\/u_req_sync\/stage1$_DFF_P_}]
set name [$stage getName]
$stage rename "${name}_plain"
set scan [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_L] $name]
foreach pin {D CLK QN} { [$scan findITerm $pin] connect [[$stage findITerm $pin] getNet] }
$scan setLocation [[$stage getBBox] xMin] [[$stage getBBox] yMin]
$scan setPlacementStatus PLACED
odb::dbInst_destroy $stage
[$scan findITerm SE] connect [[$block findBTerm scan_en] getNet]
[$scan findITerm SI] connect [[[chain_flop 6 end] findITerm QN] getNet]
set port_net [[$block findBTerm {scan_out[6]}] getNet]
foreach iterm [$port_net getITerms] {
  if {![$iterm isOutputSignal]} continue
  set buffer [$iterm getInst]
  foreach pin [$buffer getITerms] {
    if {[$pin isInputSignal]} { $pin disconnect; $pin connect [[$scan findITerm QN] getNet] }
  }
}

puts $expected "chain 6 ends on synchronizer first stage u_cfg_cdc/u_req_sync/stage1"
puts $expected "synchronizer first stage [flat $scan] feeds"
close $expected

write_db $scan_dir/tests/3_place_scan_bad.odb
