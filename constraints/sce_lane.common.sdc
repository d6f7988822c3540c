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

# shadow to readback chain
# The shadow holds still from the strobe until taken returns, and the swp_clk side reads it only after full has passed u_full_sync. Its paths into the chain's D inputs are bounded at one swp_clk period with no hold check. In shift mode scan_en deselects those inputs, and the scan paths out of the shadow into the next flop's SI are timed as usual in both modes.
set shadow_cells [get_cells {u_capture.g_shadow* u_capture.shadow_tag*}]
set chain_inputs [get_pins {u_chain.*/D}]
set_max_delay 1176 -ignore_clock_latency -from $shadow_cells -to $chain_inputs
set_false_path -hold -from $shadow_cells -to $chain_inputs

# handshake into swp_clk
# full and flush_req are single bits into the first stage of a two-flop synchronizer, bounded at one swp_clk period.
set swp_sync_pins [get_pins {u_chain.u_full_sync.stage[0]*/D u_chain.u_flush_sync.stage[0]*/D}]
set_max_delay 1176 -ignore_clock_latency -to $swp_sync_pins
set_false_path -hold -to $swp_sync_pins

# handshake into lane_clk
# taken and flush_ack are single bits into the first stage of a two-flop synchronizer, bounded at one lane_clk period.
set lane_sync_pins [get_pins {u_capture.u_taken_sync.stage[0]*/D u_capture.u_flush_ack_sync.stage[0]*/D}]
set_max_delay 1250 -ignore_clock_latency -to $lane_sync_pins
set_false_path -hold -to $lane_sync_pins

# configuration link
# The link runs on apb_clk at the top and is asynchronous here. cfg_req passes u_req_sync, and the held fields are sampled only once the synchronized request is seen. Of the 1250 ps that the top allows from its requester to the first lane register, 300 ps are spent inside the lane.
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_max_delay 300 -ignore_clock_latency -from $cfg_inputs
set_false_path -hold -from $cfg_inputs

# cfg_ack and cfg_rdata are sampled on apb_clk at the top, behind a synchronizer on cfg_ack. The lane spends 300 ps from its register to the pin, within the 2000 ps that the top allows back to that synchronizer.
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_max_delay 300 -ignore_clock_latency -to $cfg_outputs

# resets
# lane_rst_n and swp_rst_n assert asynchronously at their reset synchronizers. The lane spends 300 ps from the pin to them.
set reset_inputs [get_ports {lane_rst_n swp_rst_n}]
set_max_delay 300 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
