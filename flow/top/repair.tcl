source $::env(FLOW_DIR)/platform.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/measure.tcl
set_threads

read_corners $scene_corners
read_db $::env(RESULTS_DIR)/5_1_clock_tree.odb

# port budgets follow the tree
set ::clock_tree_built 1
define_scenes $scene_corners
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_modes $scene_corners
report_worst_slack -max
report_worst_slack -min

# The lane pads its own wp_hit outputs for the cluster's late capture, under
# the same constraints. At the top the ports sit right over the lane pins
# with no row between, so every hold buffer there would stand in the spine
# at the end of a detour and cost setup at the slow corner. The nets are
# kept from repair here and, through the database, in the later stages.
set held_nets [get_nets -of_objects [get_ports wp_hit_*]]
set_dont_touch $held_nets
puts "wp_hit: [llength $held_nets] nets kept from repair"

repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# power recovery
# Where setup is met from the start, the setup repair leaves the synthesis
# sizes as they are, and the short paths that they make fast reach hold
# repair as they are. Recovering power on paths with slack slows them first.
repair_timing -recover_power 100 -setup_margin $setup_margin

# hold
# The cells that hold repair adds are counted against the top's budget of
# 10% of its cell area.
set before {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] 1
}
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_delay_cells
set hold_count 0
set hold_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $before [$inst getName]]} {
    set master [$inst getMaster]
    incr hold_count
    set hold_area [expr {$hold_area + [master_area $master]}]
  }
}
puts [format "hold repair: %d cells, %.1f um2" $hold_count $hold_area]

detailed_placement
check_placement -verbose
report_stage 5_2_repair

write_db $::env(RESULTS_DIR)/5_2_repair.odb
write_def $::env(RESULTS_DIR)/5_2_repair.def
write_verilog $::env(RESULTS_DIR)/5_2_repair.v
