# ports
# Timing views are written with TIMING_VIEWS=1, which leaves the driving cell out because the view would count its delay into every arc.
if {![info exists ::env(TIMING_VIEWS)] || !$::env(TIMING_VIEWS)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they take 10% both ways at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]

# configuration link to the sweeper
# The APB block requests on apb_clk and the sweeper's register target answers on swp_clk. The request passes a two-flop synchronizer and the held fields are sampled only once it is seen, so the paths from the requester into the target's D inputs are bounded at one swp_clk period with no hold check. Scan paths into SI are timed as usual.
set requester_cells [get_cells {u_apb.target*.u_source.cfg_req* u_apb.link_*}]
set engine_target_inputs [get_pins {u_sweeper.u_regs.u_cfg_target.*/D}]
set_max_delay 1176 -ignore_clock_latency -from $requester_cells -to $engine_target_inputs
set_false_path -hold -from $requester_cells -to $engine_target_inputs

# configuration link to the lanes
# The lanes take the request on lane_clk behind their own synchronizer. Of the 1250 ps allowed from the requester to the first lane register, 950 ps are the top's and 300 ps the lane's.
set lane_link_pins [get_pins {u_lane_*/cfg_req u_lane_*/cfg_write u_lane_*/cfg_addr* u_lane_*/cfg_wdata*}]
set_max_delay 950 -ignore_clock_latency -to $lane_link_pins
set_false_path -hold -to $lane_link_pins

# acknowledge and read data back to apb_clk
# cfg_ack of the sweeper and of every lane passes a two-flop synchronizer in its requester, and cfg_rdata is held while cfg_ack is high. The bound of 2000 ps holds the lane's own clock tree and its 300 ps as well as the spine.
# The sweeper's answer is taken on apb_clk by the requester's synchronizer and the collected read data. Its paths back into its own swp_clk logic and its scan paths are timed as usual.
set answer_cells [get_cells {u_sweeper.u_regs.u_cfg_target.cfg_ack* u_sweeper.u_regs.u_cfg_target.cfg_rdata*}]
set answer_inputs [get_pins {u_apb.collected*/D u_apb.target*.u_source.u_ack_sync.stage*/D}]
set_max_delay 2000 -ignore_clock_latency -from $answer_cells -to $answer_inputs
set_false_path -hold -from $answer_cells -to $answer_inputs
set lane_answer_pins [get_pins {u_lane_*/cfg_ack u_lane_*/cfg_rdata*}]
set_max_delay 2000 -ignore_clock_latency -through $lane_answer_pins
set_false_path -hold -through $lane_answer_pins

# resets
# Every reset asserts asynchronously at its domain's reset synchronizer and at the APB block's observer. The top spends 1000 ps from its ports to its own synchronizers, and 850 ps to the lane pins, where the lane adds 300 ps. The link requesters stay busy for two apb_clk cycles after the last byte, which covers a reset that cleared that byte only while the observer's 1000 ps stay below one apb_clk period.
set top_reset_cells [get_cells {u_swp_reset_sync.stage* u_xbar_reset_sync.stage* u_apb_reset_sync.stage* u_apb.target*.u_source.u_observer.stage*}]
set reset_ports [get_ports {swp_rst_n xbar_rst_n apb_rst_n lane_rst_n_*}]
set_max_delay 1000 -ignore_clock_latency -from $reset_ports -to $top_reset_cells
set_false_path -hold -from $reset_ports -to $top_reset_cells
set lane_reset_pins [get_pins {u_lane_*/lane_rst_n u_lane_*/swp_rst_n}]
set_max_delay 850 -ignore_clock_latency -to $lane_reset_pins
set_false_path -hold -to $lane_reset_pins
