source $::env(FLOW_DIR)/platform.tcl
source [file dirname [info script]]/settings.tcl
set_threads

read_cells slow
read_db $::env(RESULTS_DIR)/6_1_global_route.odb
read_guides $::env(RESULTS_DIR)/6_1_global_route.guide
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route -output_drc $::env(REPORTS_DIR)/6_2_route_drc.rpt -droute_time_limit $route_time_limit -verbose 1

write_db $::env(RESULTS_DIR)/6_2_detail_route.odb
write_def $::env(RESULTS_DIR)/6_2_detail_route.def
