source [file dirname [info script]]/platform.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
set_threads

read_cells slow
read_db $::env(RESULTS_DIR)/3_global_place.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# repair on placement estimates
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(RESULTS_DIR)/4_detail_place.odb
write_def $::env(RESULTS_DIR)/4_detail_place.def
write_verilog $::env(RESULTS_DIR)/4_detail_place.v
