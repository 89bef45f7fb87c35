set clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
set report_procs_only 1
source [file join [file dirname [info script]] report.tcl]
set reports $flow_dir/reports
set step $::env(ROUTE_STEP)

# After a repair the whole design is routed again. The incremental route stopped with GRT-0116
# after one slew buffer on the first build at 833 ps, where a full route with its congestion
# iterations takes ten seconds.
proc route_again {} {
  detailed_placement
  global_route -congestion_iterations 50 -congestion_report_file $::reports/5_1_grt_congestion_again.rpt
}

if {$step eq "global"} {
  load_stage 4_cts.odb
  set_wire_rc -clock -layer M5

  # GLOBAL ROUTE
  # Signals stay on M2 to M7 and the clock on M4 to M7; M8 and M9 carry the supplies. The
  # reserve is largest on M2, where pin access crowds the tracks.
  foreach layer {M2 M3 M4 M5 M6 M7} adjustment $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  pin_access
  global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_grt_congestion.rpt -verbose
  estimate_parasitics -global_routing
  report_stage 5_1_grt_before_repair

  # REPAIR
  # As after the tree, slew is repaired to 10% under the Liberty limit.
  repair_design -slew_margin 10
  route_again
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -verbose

  # POWER RECOVERY
  # Cells on paths with more than RECOVER_MARGIN of slack are downsized on the global route's
  # parasitics, ahead of detailed routing. On the tree's database the step resized 12,957 cells,
  # which on the routed database would send most nets back to the router. The margin is wider
  # than the stages' own, since the downsized paths all end near it and extraction read setup
  # up to 19 ps worse than the global route.
  repair_timing -recover_power 100 -setup_margin $::env(RECOVER_MARGIN)
  estimate_parasitics -global_routing

  unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_*}]
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 30 -verbose
  set_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_*}]
  route_again

  # LAST REPAIR
  # The recovery downsizes and the hold buffers lengthen paths after the repair above. On run
  # "ctu rules" they took the worst slack on the global route from +16.2 to -18.2 ps, and the
  # first ECO round then repaired 257 slew nets with 346 buffers on the routed layout, whose
  # rerouting took up most of the design again. So slew and setup are repaired once more on the
  # final global route, where a change costs no detailed wires.
  estimate_parasitics -global_routing
  report_stage 5_1_grt_before_last_repair
  repair_design -slew_margin 10
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -verbose
  route_again
  check_placement -verbose
  estimate_parasitics -global_routing
  report_stage 5_1_grt

  write_db $flow_dir/5_1_grt.odb
} elseif {$step eq "detail"} {
  load_stage 5_1_grt.odb
  if {![grt::have_routes]} { error "5_1_grt.odb holds no global routes" }

  # DETAILED ROUTE
  detailed_route -output_drc $reports/5_2_route_drc.rpt -output_maze $flow_dir/5_2_maze.log \
    -drc_report_iter_step 5 -verbose 1
  if {![design_is_routed]} { error "nets are left unrouted" }
  write_db $flow_dir/5_2_route.odb
} else {
  load_stage 5_2_route.odb

  # FILL
  # Each row segment takes the filler of its neighbours' threshold voltage.
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  write_db $flow_dir/5_3_fill.odb
}
