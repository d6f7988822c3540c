# lane_clk
create_clock -name lane_clk -period 1250 [get_ports lane_clk]
set_clock_uncertainty -setup 37.5 [get_clocks lane_clk]
set_clock_uncertainty -hold 8 [get_clocks lane_clk]

# swp_clk
create_clock -name swp_clk -period 1176 [get_ports swp_clk]
set_clock_uncertainty -setup 35.3 [get_clocks swp_clk]
set_clock_uncertainty -hold 8 [get_clocks swp_clk]

# functional mode
# scan_mode = 0 selects lane_clk at the clock mux
set_case_analysis 0 [get_ports scan_mode]
# scan_en = 0 selects the functional D input of every scan flop and leaves the clock gates to their enables
set_case_analysis 0 [get_ports scan_en]
# scan_clk is idle outside shift mode, and the clock mux deselects it
set_case_analysis 0 [get_ports scan_clk]

source [file join [file dirname [info script]] sce_lane.common.sdc]
source /opt/signoff/sdc.tcl

# cluster tap and strobe
# Valid 600 ps and held 300 ps after lane_clk at the pin, so these count from the clock port and not from the mean arrival.
set_input_delay -clock lane_clk -max 600 [get_ports {tap[*] strobe}]
set_input_delay -clock lane_clk -min 300 [get_ports {tap[*] strobe}]

# watchpoint hits
set lane_mean [at_mean_arrival lane_clk]
set_output_delay {*}$lane_mean -max 665 [get_ports {wp_hit[*]}]

# The cluster captures wp_hit on flops clocked up to 430 ps after lane_clk at the pin (350 ps of insertion and 80 ps of skew at the slow corner), later than the lane's own tree of about 250 ps. The hold requirement is set against that later arrival, scaled by the kit's buffer delay ratio to the slow corner (0.72 typical, 0.55 fast), while setup keeps the 665 ps budget from the mean arrival. A session that names no corner takes the fast figure, where hold binds.
set corner_role fast
if {[info exists ::env(SIGNOFF_ROLE)]} {
    set corner_role $::env(SIGNOFF_ROLE)
}
set cluster_capture [expr {430 * [dict get {slow 1.0 typical 0.72 fast 0.55} $corner_role]}]
# the flow loads every scene at once and names the one being read
set scene [expr {[info exists ::env(SDC_SCENE)] ? $::env(SDC_SCENE) : ""}]
set wp_hit_hold [expr {$cluster_capture - [mean_clock_arrival lane_clk $scene]}]
set_output_delay {*}$lane_mean -min [expr {-$wp_hit_hold}] [get_ports {wp_hit[*]}]

# readback link
# The top launches rb_load and rb_start from the sweeper in the spine. Of the 1141 ps left after uncertainty, it takes 690 ps (clock-to-output, spine wires and up to 100 ps of skew between the levels) and the lane keeps 451 ps for the fan-out of the load. The top's register may clock 100 ps before the lane's, and at least 30 ps of clock-to-output and wire follow, hence -70 ps at hold.
set swp_mean [at_mean_arrival swp_clk]
set_input_delay {*}$swp_mean -max 690 [get_ports {rb_load rb_start}]
set_input_delay {*}$swp_mean -min -70 [get_ports {rb_load rb_start}]

# The lane drives the link straight from registers and keeps 301 ps, and the top has 840 ps to its collector stage. That register may clock 100 ps after the lane's, hence a hold requirement of 70 ps.
set_output_delay {*}$swp_mean -max 840 [get_ports {rb_ready rb_valid rb_last rb_data[*]}]
set_output_delay {*}$swp_mean -min -70 [get_ports {rb_ready rb_valid rb_last rb_data[*]}]

# scan ports
# scan_en = 0 deselects every scan input, and scan_out carries no functional value. Once the chains are stitched, the ports keep the shift budget of 3500 ps as a loose bound. The RTL's netlist has no such path yet.
if {[llength [get_pins -quiet -of_objects [get_nets -quiet {scan_in[*]}]]]} {
    set_max_delay 3500 -ignore_clock_latency -from [get_ports {scan_in[*]}]
    set_max_delay 3500 -ignore_clock_latency -to [get_ports {scan_out[*]}]
}
