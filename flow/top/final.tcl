source $::env(FLOW_DIR)/platform.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/measure.tcl
set_threads

read_corners $scene_corners
read_db $::env(RESULTS_DIR)/6_3_eco.odb

filler_placement $fill_cells
global_connect
check_placement -verbose

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v

set ::clock_tree_built 1
define_scenes $scene_corners
source $platform_dir/setRC.tcl
# The routing check judges shorts and opens. Extraction takes the wires as
# they are, so that timing can still be read from a layout that has them.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults
write_spef $::env(RESULTS_DIR)/6_final.spef
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults
read_modes $scene_corners
report_stage 6_final
