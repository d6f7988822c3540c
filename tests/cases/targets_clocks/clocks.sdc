create_clock -name lane_clk -period 1250 [get_ports lane_clk]
create_clock -name swp_clk -period 1176 [get_ports swp_clk]
