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
set shift_outputs [get_ports {wp_hit_* axis_tdata[*] axis_tvalid axis_tlast apb_prdata[*] apb_pready apb_pslverr scan_out[*]}]
set xbar_outputs [get_ports {xbar_out[*]}]
# The budgets count from the block's mean scan_clk arrival. At this level the
# lanes are models, and the mean arrival sees only the top's 4,014 scan_clk
# registers; where the lanes' 44,336 registers clock later, the block's mean
# is later than the top's own. The clock tree stage delays the top's
# registers in shift mode to the lanes' (nearest count of delay buffers, and
# at most 12 ps apart at SS, or the stage fails). The figures below (ps per
# corner) bound the lag that is left: they are the lag that flat timing of
# lane R7 and top R11 measured before that alignment, above the stage's
# tolerance. Where the lanes' cells are not seen, the output hold budget and
# the input setup budget are therefore made that much harder. The other two
# budgets stay on the top's own mean, which is the harder count for them.
# With the lanes seen, as in flat timing, the mean arrival is the block's.
# xbar_out keeps the top's own mean for its shift-mode hold: its paths also
# carry the functional 1 GHz stage, and hold cells for the later mean took
# xbar_clk's setup at SS to -24.3 ps (top R14).
set corner_role fast
if {[info exists ::env(SIGNOFF_ROLE)]} {
    set corner_role $::env(SIGNOFF_ROLE)
}
set lane_lag 0.0
if {![llength [get_cells -quiet u_lane_0/*]]} {
    set lane_lag [dict get {slow 18.5 typical 19.5 fast 19.8} $corner_role]
}
set_input_delay {*}$scan_mean -max [expr {3000 + $lane_lag}] $shift_inputs
set_input_delay {*}$scan_mean -min 0 $shift_inputs
set_output_delay {*}$scan_mean -max 3000 $shift_outputs
set_output_delay {*}$scan_mean -min [expr {-$lane_lag}] $shift_outputs
set_output_delay {*}$scan_mean -max 3000 $xbar_outputs
set_output_delay {*}$scan_mean -min 0 $xbar_outputs
