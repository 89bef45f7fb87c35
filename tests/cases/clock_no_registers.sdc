create_clock -name clk -period 941 [get_ports org_tvalid] ;# a data input, so it reaches no register
create_clock -name axil_clk -period 1883 [get_ports axil_clk]
