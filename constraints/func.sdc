# Functional mode holds scan off, so shift paths and the reset bypass are not timed here.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode] ;# scan off, as above
set ::scan_held 1

source [file join [file dirname [info script]] flow.sdc]
