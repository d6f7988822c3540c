source [file join [file dirname [info script]] .. flow platform.tcl]
source [file join [file dirname [info script]] .. flow $::env(LEVEL) settings.tcl]
set_threads

read_cells slow
read_db $::env(DATABASE)
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl

# only for databases that have not been routed and extracted yet
# The estimate leaves the clock nets out of the file unless the clocks are propagated.
set_propagated_clock [all_clocks]
estimate_parasitics -placement -spef_file $::env(SPEF)
