# A bad view for make view-check-bad: the FF view written as the hand-off writes it, but from the
# block's SDC with set_driving_cell on every input, which write_timing_model folds into its arcs.
set clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
read_db $flow_dir/6_final.odb
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
read_spef -corner ff $flow_dir/6_final.spef
write_timing_model -library_name gyongyos_ibc_ff -cell_name gyongyos_ibc $::env(VIEW_BAD_LIB)
