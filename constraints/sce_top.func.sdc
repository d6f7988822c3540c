# lane_clk_0 to lane_clk_7
# Each lane has its own clock root, so these clocks reach only the lanes' pins at this level.
foreach lane {0 1 2 3 4 5 6 7} {
    create_clock -name lane_clk_$lane -period 1250 [get_ports lane_clk_$lane]
}
set_clock_uncertainty -setup 37.5 [get_clocks lane_clk_*]
set_clock_uncertainty -hold 8 [get_clocks lane_clk_*]

# swp_clk
create_clock -name swp_clk -period 1176 [get_ports swp_clk]
set_clock_uncertainty -setup 35.3 [get_clocks swp_clk]
set_clock_uncertainty -hold 8 [get_clocks swp_clk]

# xbar_clk
create_clock -name xbar_clk -period 1000 [get_ports xbar_clk]
set_clock_uncertainty -setup 30 [get_clocks xbar_clk]
set_clock_uncertainty -hold 8 [get_clocks xbar_clk]

# apb_clk
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# functional mode
# scan_mode = 0 selects the functional clock at every clock mux
set_case_analysis 0 [get_ports scan_mode]
# scan_en = 0 selects the functional D input of every scan flop and leaves the clock gates to their enables
set_case_analysis 0 [get_ports scan_en]
# scan_clk is idle outside shift mode, and the clock muxes deselect it
set_case_analysis 0 [get_ports scan_clk]

source [file join [file dirname [info script]] sce_top.common.sdc]
source /opt/signoff/sdc.tcl

# cluster tap and strobe
# Valid 600 ps and held 300 ps after lane_clk at the pin, so these count from the clock port and not from the mean arrival.
foreach lane {0 1 2 3 4 5 6 7} {
    set_input_delay -clock lane_clk_$lane -max 600 [get_ports "tap_$lane\[*\] strobe_$lane"]
    set_input_delay -clock lane_clk_$lane -min 300 [get_ports "tap_$lane\[*\] strobe_$lane"]
}

# watchpoint hits
# The budget counts from the lane's mean lane_clk arrival, which lies inside the lane's model and which the mean arrival at this level does not see, and the limits give these ports no budget of their own. The ports are therefore bounded by path delays from the lane_clk_N edge at the pin: the hit must arrive within the period less the setup uncertainty and the 665 ps output delay, counted from the lane's mean arrival, given per corner from the lane's sign-off (lane R7: SS, TT and FF, in ps). It must also arrive no earlier than the cluster's capture, on flops clocked up to 430 ps after lane_clk at the pin (350 ps of insertion and 80 ps of skew at the slow corner), scaled by the kit's buffer delay ratio to the slow corner (0.72 typical, 0.55 fast), plus the hold uncertainty. A session that names no corner takes the fast figures, where hold binds.
set corner_role fast
if {[info exists ::env(SIGNOFF_ROLE)]} {
    set corner_role $::env(SIGNOFF_ROLE)
}
set lane_mean [dict get {slow 271.3 typical 194.3 fast 151.4} $corner_role]
set cluster_capture [expr {430 * [dict get {slow 1.0 typical 0.72 fast 0.55} $corner_role]}]
foreach lane {0 1 2 3 4 5 6 7} {
    set_max_delay [expr {1250 - 37.5 - 665 + $lane_mean}] -to [get_ports "wp_hit_$lane\[*\]"]
    set_min_delay [expr {$cluster_capture + 8}] -to [get_ports "wp_hit_$lane\[*\]"]
}

# axi4-stream
set swp_mean [at_mean_arrival swp_clk]
set_input_delay {*}$swp_mean -max 530 [get_ports axis_tready]
set_input_delay {*}$swp_mean -min 0 [get_ports axis_tready]
set_output_delay {*}$swp_mean -max 530 [get_ports {axis_tdata[*] axis_tvalid axis_tlast}]
set_output_delay {*}$swp_mean -min 0 [get_ports {axis_tdata[*] axis_tvalid axis_tlast}]

# apb
set apb_mean [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_mean -max 4000 $apb_inputs
set_input_delay {*}$apb_mean -min 0 $apb_inputs
set_output_delay {*}$apb_mean -max 4000 $apb_outputs
set_output_delay {*}$apb_mean -min 0 $apb_outputs

# pass-through bus
set xbar_mean [at_mean_arrival xbar_clk]
set_input_delay {*}$xbar_mean -max 500 [get_ports {xbar_in[*]}]
set_input_delay {*}$xbar_mean -min 0 [get_ports {xbar_in[*]}]
set_output_delay {*}$xbar_mean -max 500 [get_ports {xbar_out[*]}]
set_output_delay {*}$xbar_mean -min 0 [get_ports {xbar_out[*]}]

# scan ports
# scan_en = 0 deselects every scan input, and scan_out carries no functional value. The ports keep the shift budget of 3000 ps as a loose bound, so that the lanes' chain pins stay timed in this mode too.
set_max_delay 3000 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_max_delay 3000 -ignore_clock_latency -to [get_ports {scan_out[*]}]
