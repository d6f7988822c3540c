# the flat run keeps the exception on the inner register and drops the one on the port
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_chain_start]
set_max_delay 20 -from [get_ports rb_start]
