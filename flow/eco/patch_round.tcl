set clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
set report_procs_only 1
source $::env(PROJECT_ROOT)/flow/scripts/report.tcl
set reports $flow_dir/reports
set_thread_count 4
set round $::env(ECO_ROUND)
load_stage $::env(ECO_SOURCE).odb
set block [ord::get_db_block]

proc read_names {path} {
  set fh [open $path]
  set names [split [string trim [read $fh]] \n]
  close $fh
  return $names
}

# CELLS BEFORE THE ROUND
set patch_cells {}
foreach name [read_names $::env(ECO_CELLS)] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "patch cell $name is not in the database" }
  dict set patch_cells [$inst getName] 1
}
set masters {}
set statuses {}
foreach inst [$block getInsts] {
  if {[dict exists $patch_cells [$inst getName]]} continue
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set statuses [$inst getName] [$inst getPlacementStatus]
}

# PATCH PLACEMENT
# The patch's cells stand where the patch script put them, beside their logic. They are
# legalized with every start cell locked, so that no start cell moves.
remove_fillers
proc lock_start_cells {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $::masters [$inst getName]]} continue
    if {![$inst isFixed]} { $inst setPlacementStatus LOCKED }
  }
}
proc unlock_start_cells {} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::statuses $name] && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus [dict get $::statuses $name]
    }
  }
}
global_route -start_incremental
# The database keeps the start's route guides, which the patch's nets lack and which miss the
# pins that the patch added to start nets. Every such net has a patch cell on it, and a cell
# that moves marks its nets for the incremental global route, so each patch cell is moved by a
# site and back.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
foreach name [dict keys $patch_cells] {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $site_width}] $y
  $inst setLocation $x $y
}
lock_start_cells
foreach name [dict keys $patch_cells] { dpl::set_padding_inst [$block findInst $name] 1 1 }
detailed_placement
unlock_start_cells

# PARASITICS
# The patch's own nets have no extracted parasitics, so every net is estimated from the
# placement first and the start database's SPEF then takes the nets that it holds.
estimate_parasitics -placement
foreach corner $flow_corners { read_spef -corner $corner $::env(ECO_SPEF) }
report_stage ${round}_placed

# REPAIR
repair_design -slew_margin 5
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 5 -verbose
set_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_*}]

# PLACEMENT OF THE REPAIRS
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $patch_cells $name]} {
    lappend changed $inst
  } elseif {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
lock_start_cells
foreach inst $changed {
  if {![dict exists $masters [$inst getName]]} { dpl::set_padding_inst $inst 1 1 }
}
detailed_placement
foreach inst $changed { dpl::set_padding_inst $inst 0 0 }
unlock_start_cells
puts "patch_round: [dict size $patch_cells] patch cells, [llength $changed] new or resized cells in all"

# WIRES
# The nets whose pins the patch changed lose their wires, as do the nets of every new or
# resized cell and the signal nets of the cells beside them (DRT-1231 on release 1.1).
set touched {}
foreach name [read_names $::env(ECO_NETS)] {
  set net [$block findNet $name]
  if {$net ne "NULL"} { dict set touched [$net getName] $net }
}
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
    if {[$net getSigType] ne "SIGNAL" && [lsearch -exact $changed $inst] < 0} continue
    dict set touched [$net getName] $net
  }
}
puts "patch_round: [llength $neighbours] cells beside the changed ones"
set pins_file [file join $flow_dir ${round}_pins.txt]
if {[file exists $pins_file]} {
  foreach pin [read_names $pins_file] {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} { error "${round}_pins.txt: no cell for $pin" }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {[$net getSigType] ne "SIGNAL" && "[$inst getName]/[[$iterm getMTerm] getName]" ne $pin} continue
      dict set touched [$net getName] $net
    }
    puts "patch_round: the nets of $pin's cell are routed again"
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "patch_round: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $reports/${round}_congestion.rpt
# The incremental route left 9 of the patch's 2-pin nets without guides, which detailed routing
# then left open. A plain global route routes every net that has no wires, and only those.
global_route -congestion_report_file $reports/${round}_congestion_open.rpt

# DETAILED ROUTE
set_thread_count $::env(ROUTE_THREADS)
pin_access
detailed_route -output_drc $reports/${round}_drc.rpt -verbose 1
if {![design_is_routed]} {
  write_db $flow_dir/${round}_unrouted.odb
  error "nets are left unrouted ($flow_dir/${round}_unrouted.odb)"
}
set_thread_count 4

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $flow_dir/$round.odb
