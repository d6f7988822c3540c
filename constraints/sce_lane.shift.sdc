# scan_clk
# In shift mode scan_clk enters on its own port and, from the top's clock mux, on swp_clk. The lane's own mux passes it to the lane_clk tree.
create_clock -name scan_clk -period 10000 [get_ports {scan_clk swp_clk}]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# shift mode
# scan_mode = 1 selects scan_clk at the clock mux
set_case_analysis 1 [get_ports scan_mode]
# scan_en = 1 selects the scan input of every scan flop and opens every clock gate
set_case_analysis 1 [get_ports scan_en]
# lane_clk is deselected at the clock mux in shift mode
set_case_analysis 0 [get_ports lane_clk]

source [file join [file dirname [info script]] sce_lane.common.sdc]
source /opt/signoff/sdc.tcl

# every timed port
# The top allows 3000 ps at its own ports in shift mode and 500 ps for its wires to the lane pins, so 3500 ps count from the mean arrival here. lane_clk is deselected, and the configuration link and resets keep their bounds from the common file.
set scan_mean [at_mean_arrival scan_clk]
set shift_inputs [get_ports {rb_load rb_start scan_in[*]}]
set shift_outputs [get_ports {wp_hit[*] rb_ready rb_valid rb_last rb_data[*] scan_out[*]}]
set_input_delay {*}$scan_mean -max 3500 $shift_inputs
set_input_delay {*}$scan_mean -min 0 $shift_inputs
set_output_delay {*}$scan_mean -max 3500 $shift_outputs
set_output_delay {*}$scan_mean -min 0 $shift_outputs

# taps and strobe in shift mode
# Every register that tap or strobe reaches is a scan flop, whose D input scan_en = 1 deselects, or a clock gate, which scan_en = 1 holds open (Architecture, shift mode); the reset synchronizers, the only flops without scan, take neither. In shift mode these inputs are therefore taken as asynchronous: their paths keep the 3500 ps shift budget as a set_max_delay, and their hold is not checked. The scan shift simulation shows that every flop loads its scan input while scan_en is 1. With a minimum input delay instead, hold repair had put about 2,400 delay cells between the taps and the shadow D inputs, for a check that shift mode cannot see.
set shift_async_inputs [get_ports {tap[*] strobe}]
set_max_delay 3500 -ignore_clock_latency -from $shift_async_inputs
set_false_path -hold -from $shift_async_inputs
