source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
set_threads

read_cells $::env(CORNER)
read_db $::env(RESULTS_DIR)/6_final.odb
source $platform_dir/setRC.tcl

# extraction as in the final stage
# The top's final stage keeps extracting past the router's shorts, and so
# does this.
set fault_option [expr {$::env(LEVEL) eq "top" ? "-allow_connection_faults" : ""}]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$fault_option
write_spef $::env(OUT_SPEF)
