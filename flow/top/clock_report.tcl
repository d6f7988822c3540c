source $::env(FLOW_DIR)/platform.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/measure.tcl
set_threads

# one corner a session, as sign-off times it
set corner $::env(CORNER)
set ::env(SIGNOFF_ROLE) $corner
read_cells $corner
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(SDC_FILE)
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

puts "clock arrivals at the $corner corner, ps, extracted"
report_clock_tree {swp_clk xbar_clk apb_clk} [lane_clock_latency $::env(LANE_VIEWS)/sce_lane_$corner.lib swp_clk]
