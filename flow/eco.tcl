source [file dirname [info script]]/platform.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
set_threads

set ::clock_tree_built 1
read_corners $scene_corners
read_db $::env(RESULTS_DIR)/5_detail_route.odb
define_scenes $scene_corners
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
if {[llength $hold_delay_cells]} {
  unset_dont_use $hold_delay_cells
}

# hold on the extracted routes
# Estimates at global routing left a few hold misses of up to 11 ps that
# only extraction shows. They are mended here, and only the nets that the
# repair touches are routed again.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/5_detail_route.spef
read_spef $::env(RESULTS_DIR)/5_detail_route.spef
report_worst_slack -min

global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent -warn_on_max_buffer_count
detailed_placement
global_route -end_incremental

file mkdir $::env(REPORTS_DIR)
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1

write_db $::env(RESULTS_DIR)/5_eco.odb
write_def $::env(RESULTS_DIR)/5_eco.def
