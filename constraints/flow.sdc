# MODE
# The signed-off modes set these and then source this file. Alone, it is what the flow times:
# the functional clocks, with scan_en and scan_mode left free.
if {![info exists ::clk_period]} { set ::clk_period 833 }
if {![info exists ::axil_clk_period]} { set ::axil_clk_period 1883 }
if {![info exists ::scan_held]} { set ::scan_held 0 }
# Bound of the crossings, the resets and the test controls: one functional core period, which
# shift mode keeps while its clocks run slow.
if {![info exists ::core_bound]} { set ::core_bound $::clk_period }

proc interface_ports {pattern direction {except {}}} {
  set found {}
  foreach port [get_ports -filter "direction == $direction" $pattern] {
    if {[get_full_name $port] ni $except} { lappend found $port }
  }
  return $found
}

# CLOCKS
create_clock -name clk -period $::clk_period [get_ports clk]
create_clock -name axil_clk -period $::axil_clk_period [get_ports axil_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM has only a typical view, so it gets twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axil_clock [at_mean_arrival axil_clk]

# ORIGINAL STREAM
set org_inputs [interface_ports org_* input]
set_input_delay {*}$core_clock -max 470 $org_inputs
set_input_delay {*}$core_clock -min 0 $org_inputs
set_output_delay {*}$core_clock -max 420 [interface_ports org_* output]
set_output_delay {*}$core_clock -min 0 [interface_ports org_* output]

# SEARCH COMMANDS
set_input_delay {*}$core_clock -max 380 [interface_ports cmd_* input]
set_input_delay {*}$core_clock -min 0 [interface_ports cmd_* input]
set_output_delay {*}$core_clock -max 420 [interface_ports cmd_* output]
set_output_delay {*}$core_clock -min 0 [interface_ports cmd_* output]

# RECONSTRUCTION WRITES
set_input_delay {*}$core_clock -max 330 [interface_ports rec_* input]
set_input_delay {*}$core_clock -min 0 [interface_ports rec_* input]
set_output_delay {*}$core_clock -max 420 [interface_ports rec_* output]
set_output_delay {*}$core_clock -min 0 [interface_ports rec_* output]

# RESULTS
set_output_delay {*}$core_clock -max 420 [interface_ports res_* output]
set_output_delay {*}$core_clock -min 0 [interface_ports res_* output]
set_input_delay {*}$core_clock -max 470 [interface_ports res_* input]
set_input_delay {*}$core_clock -min 0 [interface_ports res_* input]

# AXI4-LITE
set axil_inputs [interface_ports axil_* input {axil_clk axil_rst_n}]
set_input_delay {*}$axil_clock -max 940 $axil_inputs
set_input_delay {*}$axil_clock -min 0 $axil_inputs
set_output_delay {*}$axil_clock -max 940 [interface_ports axil_* output]
set_output_delay {*}$axil_clock -min 0 [interface_ports axil_* output]

# SCAN CHAINS
set core_scan_budget [expr {0.2 * $::clk_period}]
set axil_scan_budget [expr {0.2 * $::axil_clk_period}]
set core_scan_in [interface_ports scan_in* input {scan_in[7]}]
set core_scan_out [interface_ports scan_out* output {scan_out[7]}]
set_input_delay {*}$core_clock -max $core_scan_budget $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max $core_scan_budget $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$axil_clock -max $axil_scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$axil_clock -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$axil_clock -max $axil_scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$axil_clock -min 0 [get_ports {scan_out[7]}]

# CLOCK CROSSINGS
# Every crossing between clk and axil_clk goes through a synchronizer, so its data path is
# bounded to one core period without clock latency: the synchronizer's first stage then settles
# within the cycle of the faster clock that samples it.
set_max_delay $::core_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks axil_clk]
set_max_delay $::core_bound -ignore_clock_latency -from [get_clocks axil_clk] -to [get_clocks clk] ;# synchronized, as above
# A synchronized crossing has no hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks axil_clk]
set_false_path -hold -from [get_clocks axil_clk] -to [get_clocks clk] ;# synchronized, as above

# RESETS
# The resets and the test controls are bounded as path delay from the pin, so their input delay
# is taken at the clock's source. The bound ignores the capturing register's clock latency, and
# an input delay at the mean arrival counted the launching clock's 410 ps of latency at SS as
# data delay, which left the reset and scan enable trees 423 ps of the 833 ps.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock axil_clk 0 [get_ports axil_rst_n]
# Each reset pin reaches only the first stage of its domain's two-flop synchronizer, which samples
# it asynchronously to its clock, and the registers clear synchronously from the synchronizer.
# With scan_mode at 1 the pin drives the registers' reset through the synchronizer's bypass and is
# held static. Only the delay from the pin is bounded, to one core period.
set_max_delay $::core_bound -ignore_clock_latency -from [get_ports {rst_n axil_rst_n}]
# A pin sampled asynchronously has no hold check.
set_false_path -hold -from [get_ports {rst_n axil_rst_n}]
# The resets reach outputs only through the scan_mode bypass of their synchronizers, where they are static.
set_false_path -from [get_ports {rst_n axil_rst_n}] -to [all_outputs]

# TEST CONTROLS
# scan_en and scan_mode reach registers and clock gates of both domains.
set test_controls [get_ports {scan_en scan_mode}]
set_input_delay -clock clk 0 $test_controls
set_input_delay -clock axil_clk 0 -add_delay $test_controls
if {!$::scan_held} {
  # Signed-off modes hold scan_en and scan_mode by case analysis. Left free here, so that hold
  # repair sees the shift paths, their delay is bounded to one core period.
  set_max_delay $::core_bound -ignore_clock_latency -from $test_controls
  # Static test controls have no hold check.
  set_false_path -hold -from $test_controls
  # Outputs see a test control only while the tester strobes them slowly, never at speed.
  set_false_path -from $test_controls -to [all_outputs]
}
