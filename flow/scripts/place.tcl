source [file join [file dirname [info script]] load.tcl]
load_stage 3_pdn.odb

# REGISTER SLICES
# Hook for the bit-slice script, which fixes registers in place ahead of global placement.
if {[info exists ::env(REGISTER_SLICE_TCL)] && $::env(REGISTER_SLICE_TCL) ne ""} {
  source $::env(REGISTER_SLICE_TCL)
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# SCAN CHAINS
source [file join [file dirname [info script]] scan_stitch.tcl]
write_db $flow_dir/3_place_gp.odb

# REPAIR
estimate_parasitics -placement
buffer_ports
repair_design
global_connect

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $flow_dir/3_place.odb
