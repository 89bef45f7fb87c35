# Shared by scripts/view_check.tcl and scripts/view_min.tcl (and view_libraries by
# scripts/flat_top.tcl): the corner's libraries, the flat block, and the constraints that both
# compare and write the views with: the clocks at their ports and propagated, scan off, every
# data port at 0 ps against its clock, 4 fF on every output, and the block SDC's OCV derates.
proc fail {text} {
  puts "VIEW FAIL: $text"
  exit 1
}

proc view_libraries {corner} {
  switch -- $corner {
    ss { set libs_name SLOW_LIB_FILES }
    ff { set libs_name FAST_LIB_FILES }
    default { fail "unknown corner $corner" }
  }
  set libs [expr {[info exists ::env($libs_name)] ? $::env($libs_name) : {}}]
  if {[llength $libs] == 0} { fail "$libs_name is empty" }
  define_corners $corner
  foreach lib $libs { read_liberty -corner $corner $lib }
}

proc view_flat {odb spef} {
  foreach path [list $odb $spef] {
    if {![file readable $path]} { fail "$path is missing" }
  }
  read_db $odb
  read_spef $spef
}

# The port's clock: axil_clk for the AXI4-Lite ports and for scan chain 7 (the register file's
# chain; the integration notes' scan table), clk for every other port.
proc clock_of {name} {
  return [expr {[string match axil_* $name] || $name in {scan_in[7] scan_out[7]} ? "axil_clk" : "clk"}]
}

proc view_clocks {} {
  set_cmd_units -time ps -capacitance fF
  create_clock -name clk -period 833 [get_ports clk]
  create_clock -name axil_clk -period 1883 [get_ports axil_clk]
  set_propagated_clock [all_clocks]
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
}

# The data ports: every input but the clocks, the resets and the two scan controls, which the
# constraints hold at 0, and every output.
proc view_inputs {} {
  set ports {}
  foreach port [all_inputs] {
    if {[get_full_name $port] in {clk axil_clk rst_n axil_rst_n scan_en scan_mode}} continue
    lappend ports $port
  }
  return $ports
}

proc view_outputs {} {
  return [all_outputs]
}

proc view_port_delays {inputs outputs} {
  foreach port $inputs { set_input_delay 0 -clock [clock_of [get_full_name $port]] $port }
  foreach port $outputs { set_output_delay 0 -clock [clock_of [get_full_name $port]] $port }
}

proc view_derates {flat} {
  set_timing_derate -early -cell_delay 0.95
  set_timing_derate -late -cell_delay 1.05
  set_timing_derate -early -net_delay 0.95
  set_timing_derate -late -net_delay 1.05
  if {$flat} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
  }
}
