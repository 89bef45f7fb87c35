source [file join [file dirname [info script]] routed.tcl]
set source $::env(ECO_SOURCE)
set round $::env(ECO_ROUND)
load_routed $source
set block [ord::get_db_block]
report_stage ${round}_before

# PORT-REGISTER SKEW
# Sign-off bounds the clock arrival of every port register at SS to 5% of the period around the
# mean of its clock's registers (41.6 ps). Run "ctu rules" routed with nine port registers 42.5
# to 43.5 ps after the mean, all on two leaf buffers (BUFx4 LVT, 64.8 ps at SS), which the data
# repairs below do not touch. So a leaf buffer or inverter that drives a port register further
# than ECO_PORT_SKEW from the mean takes its faster Vt twin if the register is late, its slower
# twin if early. A twin has the same outline and pins, so no wire changes. The port registers
# are counted as the stages' reports count them (report_clocks).
proc port_register_deviations {} {
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  set inputs [lmap port [all_inputs -no_clocks] {
    expr {[get_full_name $port] in {rst_n axil_rst_n scan_en scan_mode} ? [continue] : $port}
  }]
  set clock_pin_of {}
  foreach pin [sta::all_registers -clock_pins] { dict set clock_pin_of [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin] }
  set port_pins {}
  foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells -flat] \
                  [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat]] {
    set inst [get_full_name $cell]
    if {[dict exists $clock_pin_of $inst]} { dict set port_pins [dict get $clock_pin_of $inst] 1 }
  }
  # {pin deviation_ps} of every port register, at SS.
  set rows {}
  dict for {clock pins} $all {
    set values {}
    dict for {pin corners} $pins { lappend values [dict get $corners ss] }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict for {pin corners} $pins {
      if {![dict exists $port_pins [get_full_name $pin]]} continue
      lappend rows [list [get_full_name $pin] [expr {1e12 * ([dict get $corners ss] - $mean)}]]
    }
  }
  return $rows
}
proc port_register_spread {rows} {
  set spread 0.0
  foreach row $rows { set spread [expr {max($spread, abs([lindex $row 1]))}] }
  return $spread
}
set skew_target $::env(ECO_PORT_SKEW)
set rows [port_register_deviations]
puts [format "eco: port registers within %.1f ps of their clock's mean at SS" [port_register_spread $rows]]
set faster {SL {} L SL R L}
set slower {SL L L R R {}}
set swapped {}
foreach row $rows {
  lassign $row pin deviation
  if {abs($deviation) <= $skew_target} continue
  set net [[get_pins $pin] net]
  set driver [$block findInst [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets [get_full_name $net]] -filter "direction==output"]]]]
  set master [$driver getMaster]
  if {![regexp {^((?:BUF|INV)[^_]*)_ASAP7_75t_(SL|L|R)$} [$master getName] -> base vt]} {
    puts "eco: $pin [format %+.1f $deviation] ps, driven by [$driver getName] ([$master getName]), which has no Vt twin"
    continue
  }
  if {[dict exists $swapped [$driver getName]]} continue
  set twin_vt [dict get [expr {$deviation > 0 ? $faster : $slower}] $vt]
  set twin [expr {$twin_vt eq "" ? "NULL" : [[ord::get_db] findMaster ${base}_ASAP7_75t_$twin_vt]}]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth]} {
    puts "eco: $pin [format %+.1f $deviation] ps, driven by [$driver getName] ([$master getName]), which has no twin on that side"
    continue
  }
  $driver swapMaster $twin
  dict set swapped [$driver getName] 1
  puts "eco: $pin [format %+.1f $deviation] ps: [$driver getName] [$master getName] to [$twin getName]"
}
if {[dict size $swapped] > 0} {
  puts [format "eco: port registers within %.1f ps after [dict size $swapped] Vt swaps on the tree" \
    [port_register_spread [port_register_deviations]]]
}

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
# Hold buffers keep the round's setup margin. Without it the repair may spend setup slack down to
# zero on its own estimate, which leaves the new nets without wires: on run "new ctu bit" a hold
# buffer on res_ready read +4.8 ps of setup on the round's estimate and -23.0 ps at sign-off.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) \
  -max_buffer_percent 5 -verbose

# HOLD LEFT BY THE REPAIR
# repair_timing -hold can leave an endpoint under the margin with setup to spare (RSZ-0064): on
# run "new ctu bit" u_org_in/write_data[114] kept +3.1 ps at FF with 146.0 ps of setup at SS.
# Such a pin gets delay cells of its own, placed at its cell, one at a time while the hold is
# under the margin and the setup slack covers another cell and the round's margin.
set left {}
foreach path [find_timing_paths -path_delay min -slack_max $::env(ECO_HOLD_MARGIN) -group_path_count 100 \
                -endpoint_path_count 1] {
  lappend left [get_full_name [get_property $path endpoint]]
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set delay_cells 0
foreach name $left {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts "eco: hold at $name is left, since it is a port"
    continue
  }
  set hold [get_property $pin slack_min]
  set cells 0
  while {$cells < 3 && [get_property $pin slack_min] < $::env(ECO_HOLD_MARGIN)
         && [get_property $pin slack_max] >= $::env(ECO_SETUP_MARGIN) + 60} {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    incr delay_cells
    incr cells
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_hold_${round}_$delay_cells -net_name eco_hold_${round}_net_$delay_cells
  }
  puts [format "eco: hold at %s %+.1f ps, %+.1f ps after %d delay cells, setup %+.1f ps" $name $hold \
    [get_property $pin slack_min] $cells [get_property $pin slack_max]]
}
set_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_*}]

# PLACEMENT AND ROUTING
source [file join [file dirname [info script]] eco_route.tcl]
