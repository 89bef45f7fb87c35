# LIBRARIES
set platform_dir $::env(PLATFORM_DIR)
source $platform_dir/liberty_suppressions.tcl
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_2*]
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib

# DESIGN AND PARASITICS
# A routed database is read with its SPEF, an earlier one with estimates from the placement,
# and the clock wires on M5 as the tree builder assumed.
read_db $::env(POWER_ODB)
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
if {[info exists ::env(POWER_SPEF)]} {
  read_spef $::env(POWER_SPEF)
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# ACTIVITY
# The activity file comes from sign-off's workload run on this database's netlist, and must
# annotate the pins.
namespace eval ::so {}
source $::env(POWER_ACTIVITY)
set annotated 0
foreach pin [get_pins -hierarchical */CLK] {
  if {[lindex [get_property $pin activity] 2] eq "user"} { incr annotated }
}
if {$annotated < 1000} { error "the activity file annotates $annotated register clock pins" }
puts "annotated clock pins: $annotated"

report_power
