create_clock -name swp_clk -period 1176 [get_ports swp_clk]
