set_case_analysis 0 [get_ports scan_en]
create_clock -name clk -period 941.000 [get_ports {clk}]
source [file join [file dirname [info script]] flow.sdc]
set_load -pin_load 4.000 [get_ports {res_valid}]
