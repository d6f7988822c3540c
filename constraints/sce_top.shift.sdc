# scan_clk
# In shift mode scan_clk enters only on its own port. The clock muxes of swp_clk, xbar_clk and apb_clk select it here, and each lane's own mux selects it for lane_clk.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# shift mode
# scan_mode = 1 selects scan_clk at every clock mux
set_case_analysis 1 [get_ports scan_mode]
# scan_en = 1 selects the scan input of every scan flop and opens every clock gate
set_case_analysis 1 [get_ports scan_en]
# the functional clocks are deselected at their muxes in shift mode
set_case_analysis 0 [get_ports {lane_clk_* swp_clk xbar_clk apb_clk}]

source [file join [file dirname [info script]] sce_top.common.sdc]
source /opt/signoff/sdc.tcl

# every timed port
set scan_mean [at_mean_arrival scan_clk]
set shift_inputs [get_ports {tap_* strobe_* axis_tready apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] xbar_in[*] scan_in[*]}]
set shift_outputs [get_ports {wp_hit_* axis_tdata[*] axis_tvalid axis_tlast apb_prdata[*] apb_pready apb_pslverr xbar_out[*] scan_out[*]}]
set_input_delay {*}$scan_mean -max 3000 $shift_inputs
set_input_delay {*}$scan_mean -min 0 $shift_inputs
set_output_delay {*}$scan_mean -max 3000 $shift_outputs
set_output_delay {*}$scan_mean -min 0 $shift_outputs
