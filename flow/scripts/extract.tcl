source [file join [file dirname [info script]] load.tcl]
read_db $flow_dir/$::env(EXTRACT_ODB).odb

# The database is only read here: extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/$::env(EXTRACT_ODB).spef
