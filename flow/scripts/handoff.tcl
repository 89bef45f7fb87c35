set clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
set handoff $::env(HANDOFF_DIR)
read_db $flow_dir/6_final.odb
read_sdc $::env(HANDOFF_SDC)
foreach corner $flow_corners { read_spef -corner $corner $flow_dir/6_final.spef }

# MODE CONSTRAINTS
# write_sdc resolves the sourced files and the reference pins that the mode's SDC computes, so
# the copy stands alone. Both corners are loaded, as in the flow's own sessions.
if {[info exists ::env(HANDOFF_MODE)]} {
  write_sdc -no_timestamp -digits 3 $handoff/gyongyos_ibc_$::env(HANDOFF_MODE).sdc
  exit
}

# TIMING VIEW
set corner [lindex $flow_corners 0]
write_timing_model -library_name gyongyos_ibc_$corner -cell_name gyongyos_ibc $handoff/gyongyos_ibc_$corner.lib

# ABSTRACT AND NETLIST
if {$corner eq "ss"} {
  write_abstract_lef $handoff/gyongyos_ibc.lef
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match DECAP* [$master getName]]} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $handoff/gyongyos_ibc.v
}
