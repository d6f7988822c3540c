source [file dirname [info script]]/platform.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
set_threads

set ::clock_tree_built 1
read_corners $scene_corners
read_db $::env(RESULTS_DIR)/5_eco.odb

# Every gap in the rows gets a filler of its neighbours' threshold voltage, so
# that each n-well reaches a tap.
# Fillers carry only the rails, so they cannot break a rule against the wires.
filler_placement $fill_cells
global_connect
check_placement -verbose

set drc_markers [detailed_route -check_only -output_drc $::env(REPORTS_DIR)/6_final_drc.rpt]

write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v

# parasitics and constraints for hand-off
define_scenes $scene_corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/6_final.spef
read_modes $scene_corners
dict for {mode file} [mode_files] {
  write_sdc -mode ${mode}_slow $::env(RESULTS_DIR)/6_final.$mode.sdc
}
