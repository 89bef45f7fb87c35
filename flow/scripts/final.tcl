set clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
set report_procs_only 1
source [file join [file dirname [info script]] report.tcl]
load_stage $::env(FINAL_SOURCE).odb
set block [ord::get_db_block]

# DATABASE AND DEF
# Both are written ahead of extraction, which drops the router's patches.
global_connect
write_db $flow_dir/6_final.odb
# Routing obstructions stay out of the DEF, except those that the database keeps for the notch.
foreach obstruction [$block getObstructions] {
  if {![$obstruction isSystemReserved]} { odb::dbObstruction_destroy $obstruction }
}
write_def $flow_dir/6_final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match DECAP* [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $flow_dir/6_final.v

# PARASITICS
# The kit has one set of extraction rules, so both corners read the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/6_final.spef
foreach corner $flow_corners { read_spef -corner $corner $flow_dir/6_final.spef }

report_stage 6_final
