# Shift mode holds scan on, so only the chains and the reset bypass are timed through the scan muxes.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode] ;# scan on, as above
set ::scan_held 1
set ::core_bound 833 ;# the functional core period, as flow.sdc bounds the crossings in func
set ::clk_period 10000
set ::axil_clk_period 10000

source [file join [file dirname [info script]] flow.sdc]
