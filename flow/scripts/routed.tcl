# Prologue of the stages that work on a routed database with its extracted parasitics: the
# corners, the report procedures, and load_routed, which reads SOURCE.odb and SOURCE.spef at
# each corner.
set clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
set report_procs_only 1
source [file join [file dirname [info script]] report.tcl]
set reports $flow_dir/reports
set_thread_count 4

proc load_routed {source} {
  load_stage $source.odb
  foreach corner $::flow_corners { read_spef -corner $corner $::flow_dir/$source.spef }
}
