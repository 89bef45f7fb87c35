# One session of the view check (scripts/view_check.py): the worst setup and hold slack at every
# data port of the block, with the block either flat (final database and SPEF) or as its
# Liberty view in a wrapper, at one corner. Both sides read the same constraints, written here:
# the clocks at their ports, propagated, every data port at 0 ps against its clock, 4 fF on
# every output, scan off, and the OCV derates of the block's SDC on every cell and net, as a
# top applies them to the view's arcs too.
#
# Environment: VIEW_SIDE (flat or model), VIEW_CORNER (ss or ff), SLOW_LIB_FILES or
# FAST_LIB_FILES, VIEW_ODB and VIEW_SPEF (flat), VIEW_LIB, VIEW_WRAPPER, VIEW_TECH_LEF and VIEW_BLOCK_LEF
# (model), VIEW_OUT.
proc fail {text} {
  puts "VIEW FAIL: $text"
  exit 1
}
foreach name {VIEW_SIDE VIEW_CORNER VIEW_OUT} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
set side $::env(VIEW_SIDE)
set corner $::env(VIEW_CORNER)
switch -- $corner {
  ss { set libs_name SLOW_LIB_FILES }
  ff { set libs_name FAST_LIB_FILES }
  default { fail "unknown corner $corner" }
}
set libs [expr {[info exists ::env($libs_name)] ? $::env($libs_name) : {}}]
if {[llength $libs] == 0} { fail "$libs_name is empty" }

# DESIGN
define_corners $corner
foreach lib $libs { read_liberty -corner $corner $lib }
switch -- $side {
  flat {
    read_db $::env(VIEW_ODB)
    read_spef $::env(VIEW_SPEF)
  }
  model {
    read_lef $::env(VIEW_TECH_LEF)
    read_lef $::env(VIEW_BLOCK_LEF)
    read_liberty -corner $corner $::env(VIEW_LIB)
    read_verilog $::env(VIEW_WRAPPER)
    link_design view_top
  }
  default { fail "unknown side $side" }
}

# CONSTRAINTS
set_cmd_units -time ps -capacitance fF
create_clock -name clk -period 941 [get_ports clk]
create_clock -name axil_clk -period 1883 [get_ports axil_clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
set skipped {clk axil_clk rst_n axil_rst_n scan_en scan_mode}
proc clock_of {name} {
  return [expr {[string match axil_* $name] ? "axil_clk" : "clk"}]
}
set inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $skipped || [string match scan_* $name]} continue
  set_input_delay 0 -clock [clock_of $name] $port
  lappend inputs $port
}
set outputs {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  if {[string match scan_* $name]} continue
  set_output_delay 0 -clock [clock_of $name] $port
  lappend outputs $port
}
set_load 4 [all_outputs]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
if {$side eq "flat"} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
}

# SLACK AT EVERY DATA PORT
set out [open $::env(VIEW_OUT) w]
set count 0
foreach {ports direction} [list $inputs -from $outputs -to] {
  foreach port $ports {
    foreach {kind delay} {setup max hold min} {
      set paths [find_timing_paths $direction $port -path_delay $delay -group_path_count 1]
      if {[llength $paths] == 0} {
        puts $out "[get_full_name $port] $kind none"
      } else {
        puts $out [format "%s %s %.2f" [get_full_name $port] $kind [get_property [lindex $paths 0] slack]]
      }
      incr count
    }
  }
}
close $out
puts "VIEW $side $corner: $count port slacks written to $::env(VIEW_OUT)"
