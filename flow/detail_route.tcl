source [file dirname [info script]]/platform.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
set_threads

set ::clock_tree_built 1
read_corners $scene_corners
read_db $::env(RESULTS_DIR)/5_global_route.odb
define_scenes $scene_corners
source $platform_dir/setRC.tcl

file mkdir $::env(REPORTS_DIR)
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $::env(REPORTS_DIR)/5_detail_route_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1

write_db $::env(RESULTS_DIR)/5_detail_route.odb
write_def $::env(RESULTS_DIR)/5_detail_route.def
