set clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
set report_procs_only 1
source [file join [file dirname [info script]] report.tcl]
set reports $flow_dir/reports
set_thread_count 4
load_stage 5_3_fill.odb
set block [ord::get_db_block]
foreach corner $flow_corners { read_spef -corner $corner $flow_dir/5_3_fill.spef }
report_stage 6_1_eco_before

# CELLS BEFORE THE ROUND
set masters {}
set statuses {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set statuses [$inst getName] [$inst getPlacementStatus]
}

# REPAIR
remove_fillers
global_route -start_incremental
# Slew first: sign-off found six pins over the Liberty limit of 320 ps at SS after routing.
# The round mends what is left, with margins of its own: at the stages' margins the first round
# touched 166 cells and 331 nets, whose routing did not converge in two passes.
repair_design -slew_margin 5
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 5 -verbose
set_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_*}]

# PLACEMENT
# Unchanged cells are locked, so that only new and resized cells move.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {![$inst isFixed]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $statuses $name] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [dict get $statuses $name]
  }
}
puts "eco: [llength $changed] new or resized cells"

# WIRES
# The nets of every new or resized cell lose their wires and are routed again.
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $reports/6_1_eco_congestion.rpt

# DETAILED ROUTE
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $reports/6_1_eco_drc.rpt -verbose 1
if {![design_is_routed]} { error "nets are left unrouted" }
set_thread_count 4

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $flow_dir/6_1_eco.odb
