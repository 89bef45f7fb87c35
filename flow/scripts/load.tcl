# CORNERS
set platform_dir $::env(PLATFORM_DIR)
set flow_dir $::env(FLOW_DIR)
source $platform_dir/liberty_suppressions.tcl
# The SRAM has one typical view, which serves both corners under a wider derate. A view of the
# block is written with one corner loaded (FLOW_CORNERS), since several mix their clock arrivals.
set flow_corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : {ss ff}}]
define_corners {*}$flow_corners
if {"ss" in $flow_corners} { foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner ss $lib } }
if {"ff" in $flow_corners} { foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner ff $lib } }

set flow_sdc $::env(PROJECT_ROOT)/constraints/flow.sdc

proc load_stage {odb} {
  read_db $::flow_dir/$odb
  read_sdc $::flow_sdc
  source $::platform_dir/setRC.tcl
  set_dont_use $::env(FLOW_DONT_USE_CELLS)
  if {[llength [[ord::get_db_block] getTrackGrids]] == 0} return
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
