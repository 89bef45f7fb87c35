set scan_dir $::env(SCAN_DIR)
read_db $scan_dir/3_place.odb
set block [ord::get_db_block]

# Chain lists give names without the database's escapes.
set insts [dict create]
foreach inst [$block getInsts] { dict set insts [string map {\\ {}} [$inst getName]] $inst }
set chain3 {}
set listing [open $scan_dir/scan_chains.txt]
gets $listing
while {[gets $listing line] >= 0} {
  lassign $line chain order name
  if {$chain == 3} { lappend chain3 [dict get $insts $name] }
}
close $listing

# SKIPPED FLOP
# The SI of flop 101 is moved to the net that feeds flop 100, so chain 3 loses one stage.
set skipped [lindex $chain3 100]
set next [lindex $chain3 101]
set serial [$next findITerm SI]
$serial disconnect
$serial connect [[$skipped findITerm SI] getNet]

write_verilog $scan_dir/tests/3_place_si_broken.v
