source [file join [file dirname [info script]] routed.tcl]
set source $::env(ECO_SOURCE)
set round $::env(ECO_ROUND)
load_routed $source
set block [ord::get_db_block]
report_stage ${round}_before

# CELLS BEFORE THE STAGE
set masters {}
set statuses {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set statuses [$inst getName] [$inst getPlacementStatus]
}

# DELAY CELLS
# Each ECO round reroutes the nets around its changes, which moves hold on the ports' long nets
# by a few ps: on run "skip bit" the second round left org_tvalid into u_org_in/ready_other at
# +4.0 ps at FF, where the first had left every endpoint over +9.6 ps. This stage only adds delay
# cells, so it moves fewer wires. An endpoint under the hold margin gets HB1xp67 cells at the
# input pin of its path whose setup slack at SS is largest (the latest such pin on a tie), one at
# a time while that slack covers another cell and the setup margin, three at most. A pin on
# the path rather than the endpoint keeps the cells off the endpoint's other, setup-critical
# fan-in.
remove_fillers
global_route -start_incremental
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_*}]
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_need [expr {$::env(ECO_SETUP_MARGIN) + 60}]
set left {}
foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100 \
                -endpoint_path_count 1] {
  lappend left [get_full_name [get_property $path endpoint]]
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set delay_cells 0
foreach name $left {
  set end [get_pins -quiet $name]
  if {$end eq ""} {
    puts "hold: $name is left, since it is a port"
    continue
  }
  set hold [get_property $end slack_min]
  set cells 0
  while {$cells < 3 && [get_property $end slack_min] < $hold_margin} {
    set best ""
    set best_setup -1e30
    set path [lindex [find_timing_paths -path_delay min -to $end -group_path_count 1] 0]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} continue
      set setup [get_property $pin slack_max]
      if {$setup >= $best_setup} {
        set best $pin
        set best_setup $setup
      }
    }
    if {$best eq "" || $best_setup < $setup_need} break
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $best]] getLocation] x y
    incr delay_cells
    incr cells
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $best \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name hold_${round}_$delay_cells -net_name hold_${round}_net_$delay_cells
    puts [format "hold: %s, a delay cell at %s (setup %+.1f ps)" $name [get_full_name $best] $best_setup]
  }
  puts [format "hold: %s %+.1f ps, %+.1f ps after %d delay cells, setup %+.1f ps" $name $hold \
    [get_property $end slack_min] $cells [get_property $end slack_max]]
}
set_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_*}]
if {$delay_cells == 0} { puts "hold: no delay cell added" }

# PLACEMENT AND ROUTING
source [file join [file dirname [info script]] eco_route.tcl]
