source [file dirname [info script]]/platform.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
set_threads

read_corners $scene_corners
read_db $::env(RESULTS_DIR)/4_detail_place.odb
define_scenes $scene_corners
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Clock wires are estimated as M5, where the trees are routed. The platform's
# average clock wire is nearly three times as resistive.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# clock roots
# A clock mux at a root port is moved beside its pin, and the short net
# between them is left out of the tree. The tree builder would otherwise put
# a root and a leaf buffer on that net, 60 ps at the slow corner on every sink.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach name $clock_root_ports {
  set port [$block findBTerm $name]
  set pin [$port getBBox]
  foreach iterm [[$port getNet] getITerms] {
    set inst [$iterm getInst]
    $inst setLocation [expr {[$pin xMin] - 2 * $dbu}] [expr {[$pin yMin] - 2 * $dbu}]
  }
}
if {[llength $clock_root_ports]} {
  set_cts_config -skip_nets $clock_root_ports
  detailed_placement
}

clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_size $cts_cluster_size -max_slew $cts_max_slew -max_skew $cts_max_skew
report_cts

# Sign-off wants a buffer at each port, clock ports too. The one at a root
# port goes in after the tree, right at the pin, so that it costs a single
# cell delay.
foreach name $clock_root_ports {
  set pin [[$block findBTerm $name] getBBox]
  set location [list [expr {double([$pin xMin]) / $dbu}] [expr {double([$pin yMin]) / $dbu - 1.0}]]
  insert_buffer -net $name -buffer_cell $cts_root_buffer -location $location \
    -buffer_name clkbuf_port_$name -net_name clknet_port_$name
}

# port budgets follow the tree
set ::clock_tree_built 1
estimate_parasitics -placement
read_modes $scene_corners
report_clock_latency

repair_design
repair_timing -setup -setup_margin $setup_margin
if {[llength $hold_delay_cells]} {
  unset_dont_use $hold_delay_cells
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -warn_on_max_buffer_count

detailed_placement
check_placement -verbose

write_db $::env(RESULTS_DIR)/5_clock_tree.odb
write_def $::env(RESULTS_DIR)/5_clock_tree.def
