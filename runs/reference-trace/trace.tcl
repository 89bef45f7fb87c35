# Run with openroad -exit -no_init and TRACE_ODB, TRACE_SPEF, PROJECT_ROOT, PLATFORM_DIR,
# FLOW_CORNERS=ss, SLOW_LIB_FILES, FLOW_DONT_USE_CELLS and the routing layer settings of
# flow/stages.mk in the environment.
source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
read_db $::env(TRACE_ODB)
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
read_spef $::env(TRACE_SPEF)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set reference_outputs [get_pins -of_objects [get_cells u_ref_align/ref_rows*] -filter "direction==output"]

# WORST PATHS
report_checks -path_delay max -format end -group_path_count 1 -digits 1
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  -through $reference_outputs

# WORST PATH INTO EACH LANE
set worst [dict create]
foreach path [find_timing_paths -path_delay max -through $reference_outputs -group_path_count 3000 \
  -endpoint_path_count 1] {
  set endpoint [get_full_name [get_property $path endpoint]]
  if {![regexp {g_lane\[(\d)\]} $endpoint -> lane] || [dict exists $worst $lane]} continue
  dict set worst $lane [format "%.1f %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] $endpoint]
}
foreach lane [lsort [dict keys $worst]] { puts "lane $lane worst [dict get $worst $lane]" }

# REFERENCE REGISTERS AND THEIR LOADS
# Buffers are followed to the logic that they feed.
foreach inst [$block getInsts] {
  if {![string match {u_ref_align?/ref_rows*} [$inst getName]]} continue
  set frontier [list [[$inst findITerm QN] getNet]]
  set depth 0
  set buffers 0
  set xs {}
  set ys {}
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[string match {BUF*} [[$load getMaster] getName]] || [string match {HB*} [[$load getMaster] getName]]} {
          incr buffers
          lappend next [[$load findITerm Y] getNet]
        } else {
          set box [$load getBBox]
          lappend xs [$box xMin]
          lappend ys [$box yMin]
        }
      }
    }
    if {[llength $next]} { incr depth }
    set frontier $next
  }
  set box [$inst getBBox]
  set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==output"]
  puts [format "slack %6.1f %-36s at %7.2f %7.2f loads %3d x %7.2f to %7.2f y %7.2f to %7.2f buffers %2d levels %d" \
    [get_property $output slack_max] [$inst getName] [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [llength $xs] [expr {[tcl::mathfunc::min {*}$xs] / $dbu}] [expr {[tcl::mathfunc::max {*}$xs] / $dbu}] \
    [expr {[tcl::mathfunc::min {*}$ys] / $dbu}] [expr {[tcl::mathfunc::max {*}$ys] / $dbu}] $buffers $depth]
}
