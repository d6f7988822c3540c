source [file dirname [info script]]/platform.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
set_threads

read_cells slow
# the stitched placement once the scan chains exist
set in_stage 3_global_place
if {[info exists ::env(IN_STAGE)]} {
  set in_stage $::env(IN_STAGE)
}
read_db $::env(RESULTS_DIR)/$in_stage.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Sign-off wants a buffer between every switching port and the logic. The
# clock ports are left to the tree.
buffer_ports -buffer_cell $port_buffer

# Later repairs would otherwise buffer a port net again and hang logic on
# the port beside its buffer, so every net from a port to its one buffer
# is kept as it is.
foreach port [[ord::get_db_block] getBTerms] {
  set net [$port getNet]
  if {$net == "NULL" || [$port getName] in $clock_port_names || [llength [$net getITerms]] != 1} {
    continue
  }
  set master [[[lindex [$net getITerms] 0] getInst] getMaster]
  if {[string match BUF* [$master getName]]} {
    $net setDoNotTouch 1
  }
}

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
