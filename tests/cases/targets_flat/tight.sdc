create_clock -name swp_clk -period 60 [get_ports swp_clk]
