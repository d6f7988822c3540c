source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
set_threads

# The constraints take their reference pins and port budgets from the clock
# arrival in the session, so it holds the slow corner alone and has the
# parasitics before the constraints are read.
set ::env(SIGNOFF_ROLE) slow
set ::clock_tree_built 1
read_cells slow
read_def $::env(RESULTS_DIR)/6_final.def
source $platform_dir/setRC.tcl
read_spef $::env(SPEF)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

write_sdc $::env(OUT_SDC)
set slack [open $::env(OUT_SLACK) w]
puts $slack [format "setup %.3f hold %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $slack
