set clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
set corner [lindex $flow_corners 0]
set handoff $::env(HANDOFF_DIR)
read_db $flow_dir/6_final.odb
read_sdc $handoff/constraints/func.sdc
read_spef $flow_dir/6_final.spef

# TIMING VIEW
write_timing_model -library_name gyongyos_ibc_$corner -cell_name gyongyos_ibc $handoff/gyongyos_ibc_$corner.lib

# ABSTRACT, NETLIST AND CONSTRAINTS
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
  write_sdc -digits 3 $handoff/gyongyos_ibc.sdc
}
