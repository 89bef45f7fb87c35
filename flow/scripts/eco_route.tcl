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
