# Endpoints under a slack bound on a routed database, one corner and one mode a session:
# every endpoint's worst path with its start, slack and logic depth, for scripts/whatif_table.py.
# Inputs in the environment: WHATIF_ODB, WHATIF_SPEF, WHATIF_SDC (a mode's SDC), WHATIF_CORNER
# (ss or ff), WHATIF_CHECK (setup or hold), WHATIF_SLACK (the bound, ps), WHATIF_OUT (TSV).
# WHATIF_SPEF=placement times an unrouted database with the platform's wire estimates
# (PLATFORM_DIR), to judge a change at placement, with ideal clocks unless WHATIF_TREE=1 says
# that the database has its clock tree.
proc fail {text} {
  puts "WHATIF FAIL: $text"
  exit 1
}

foreach name {WHATIF_ODB WHATIF_SPEF WHATIF_SDC WHATIF_CORNER WHATIF_CHECK WHATIF_SLACK WHATIF_OUT} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
switch -- $::env(WHATIF_CORNER) {
  ss { set libs_name SLOW_LIB_FILES }
  ff { set libs_name FAST_LIB_FILES }
  default { fail "unknown corner $::env(WHATIF_CORNER)" }
}
switch -- $::env(WHATIF_CHECK) {
  setup { set delay max }
  hold { set delay min }
  default { fail "unknown check $::env(WHATIF_CHECK)" }
}
set libs [expr {[info exists ::env($libs_name)] ? $::env($libs_name) : {}}]
if {[llength $libs] == 0} { fail "$libs_name is empty" }
set estimate [expr {$::env(WHATIF_SPEF) eq "placement"}]
set inputs [list $::env(WHATIF_ODB) $::env(WHATIF_SDC) {*}$libs]
if {!$estimate} { lappend inputs $::env(WHATIF_SPEF) }
foreach path $inputs {
  if {![file readable $path]} { fail "$path is missing" }
}

define_corners $::env(WHATIF_CORNER)
foreach lib $libs { read_liberty -corner $::env(WHATIF_CORNER) $lib }
read_db $::env(WHATIF_ODB)
if {$estimate} {
  set ::clock_tree_built [expr {[info exists ::env(WHATIF_TREE)] && $::env(WHATIF_TREE)}]
  read_sdc $::env(WHATIF_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {$::clock_tree_built} { set_wire_rc -clock -layer M5 }
  estimate_parasitics -placement
} else {
  read_spef $::env(WHATIF_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(WHATIF_SDC)
  set_propagated_clock [all_clocks]
}
set_cmd_units -time ps

# Worst path of each endpoint under the bound, in ps (the user unit set above).
set bound $::env(WHATIF_SLACK)
set ends [find_timing_paths -path_delay $delay -group_path_count 200000 -endpoint_path_count 1 \
  -slack_max $bound -unique_paths_to_endpoint]
set out [open $::env(WHATIF_OUT) w]
puts $out "endpoint\tstartpoint\tslack_ps\tdepth\tstart_clock\tend_clock\tcells"
proc clock_name {clock} {
  # an unclocked start (a port without an input delay in this mode) has no clock object
  if {$clock eq "" || [catch {get_property $clock full_name} name]} { return none }
  return $name
}
set count 0
foreach end $ends {
  set slack [get_property $end slack]
  set cells {}
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    set inst [get_full_name [$pin instance]]
    if {[llength $cells] == 0 || [lindex $cells end] ne $inst} { lappend cells $inst }
  }
  # depth: the cells between the launching register (or port) and the capturing pin
  set depth [expr {[llength $cells] > 0 ? [llength $cells] - 1 : 0}]
  set start_clock [clock_name [get_property $end startpoint_clock]]
  set end_clock [clock_name [get_property $end endpoint_clock]]
  puts $out [join [list [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]] \
    [format %.1f $slack] $depth $start_clock $end_clock [join $cells ,]] "\t"]
  incr count
}
close $out
puts "whatif: $::env(WHATIF_CORNER) $::env(WHATIF_CHECK) endpoints under $bound ps: $count"
