source [file dirname [info script]]/platform.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
set_threads

set ::clock_tree_built 1
read_corners $scene_corners
read_db $::env(RESULTS_DIR)/5_clock_tree.odb
define_scenes $scene_corners
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layers adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
file mkdir $::env(REPORTS_DIR)
global_route -congestion_report_file $::env(REPORTS_DIR)/5_global_route_congestion.rpt -verbose

# repair on the routes
estimate_parasitics -global_routing
read_modes $scene_corners
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
if {[llength $hold_delay_cells]} {
  unset_dont_use $hold_delay_cells
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -warn_on_max_buffer_count
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_global_route_congestion.rpt

# The kit's technology LEF has no antenna rules, so this is expected to find
# nothing. A count above zero stops the flow.
set antennas [check_antennas]
if {$antennas > 0} {
  error "global route: $antennas antenna violations"
}

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

write_db $::env(RESULTS_DIR)/5_global_route.odb
write_def $::env(RESULTS_DIR)/5_global_route.def
