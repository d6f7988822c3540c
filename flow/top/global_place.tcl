source $::env(FLOW_DIR)/platform.tcl
source [file dirname [info script]]/settings.tcl
set_threads

read_cells slow
read_db $::env(RESULTS_DIR)/2_scan.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# The spine's east end, where every wire to the macros turns, overflowed at
# global route, so placement spreads cells where its own route estimate
# finds congestion.
global_placement -timing_driven -routability_driven -density $place_density

write_db $::env(RESULTS_DIR)/3_global_place.odb
write_def $::env(RESULTS_DIR)/3_global_place.def
write_verilog $::env(RESULTS_DIR)/3_global_place.v
