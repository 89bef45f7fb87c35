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
# New and resized cells keep a site clear on either side, so that they do not take the access
# points of their neighbours' pins.
foreach inst $changed { dpl::set_padding_inst $inst 1 1 }
detailed_placement
foreach inst $changed { dpl::set_padding_inst $inst 0 0 }
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $statuses $name] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [dict get $statuses $name]
  }
}
puts "eco: [llength $changed] new or resized cells"

# WIRES
# The nets of every new or resized cell lose their wires and are routed again, and so do the
# signal nets of the cells beside them: on this block the router stopped the round with
# DRT-1231 (u_seq/blk_dyp[0]$_DFF_P_/SI without an access point), a pin beside a new hold
# buffer whose net had kept its wires.
set touched {}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reach_x [expr {round(1.0 * $dbu)}]
set reach_y [expr {round(0.27 * $dbu)}]
set near {}
foreach inst $changed {
  set box [$inst getBBox]
  lappend near [list [expr {[$box xMin] - $reach_x}] [expr {[$box yMin] - $reach_y}] \
    [expr {[$box xMax] + $reach_x}] [expr {[$box yMax] + $reach_y}]]
}
set neighbours {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  foreach area $near {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      lappend neighbours $inst
      break
    }
  }
}
foreach inst [concat $changed $neighbours] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    # Clock nets keep their wires unless a changed cell is on them.
    if {[$net getSigType] ne "SIGNAL" && [lsearch -exact $changed $inst] < 0} continue
    dict set touched [$net getName] $net
  }
}
puts "eco: [llength $neighbours] cells beside the changed ones"
# DRT-1231 PINS
# The router can stop the round with DRT-1231 (a pin without an access point) in its third pass,
# on pins that the round did not touch. make then runs the round again, and the nets of every
# pin named so far (ROUND_pins.txt) are routed again from the first pass.
set pins_file [file join $flow_dir ${round}_pins.txt]
if {[file exists $pins_file]} {
  set fh [open $pins_file]
  foreach pin [split [string trim [read $fh]] \n] {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} { error "${round}_pins.txt: no cell for $pin" }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {[$net getSigType] ne "SIGNAL" && "[$inst getName]/[[$iterm getMTerm] getName]" ne $pin} continue
      dict set touched [$net getName] $net
    }
    puts "eco: the nets of $pin's cell are routed again"
  }
  close $fh
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $reports/${round}_congestion.rpt

# DETAILED ROUTE
set_thread_count $::env(ROUTE_THREADS)
# Access points are computed again for the changed placement.
pin_access
detailed_route -output_drc $reports/${round}_drc.rpt -verbose 1
if {![design_is_routed]} { error "nets are left unrouted" }
set_thread_count 4

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $flow_dir/$round.odb
