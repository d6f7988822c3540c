source $::env(FLOW_DIR)/platform.tcl
source [file dirname [info script]]/settings.tcl
set_threads

read_cells slow
read_db $::env(RESULTS_DIR)/3_scan_stitch.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# xbar stage regions
# The regions hold the two xbar register stages where global placement put
# them, at the split of the run across the die. Left in place, they also
# keep every other cell out, so the repair buffers of the 512 wires into
# and out of the second stage piled up at its west edge, and global route
# overflowed there (F2g). The registers stay where they are and the regions
# are taken away before repair.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  set region [$group getRegion]
  puts "region [$group getName]: [llength [$group getInsts]] registers released"
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
}

# port buffers
# The cluster ports sit right over their lane pins with no row between, and
# the lane buffers them on its own side, so their nets are kept as they are.
# Every other port that switches gets a buffer, and the short net between
# port and buffer is then kept too. The clock ports are left to the tree.
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net != "NULL" && [regexp {_[0-7](\[\d+\])?$} [$port getName]]} {
    $net setDoNotTouch 1
  }
}
buffer_ports -buffer_cell $port_buffer

# scan_clk is no clock in functional mode, so repair would buffer its long
# net to the lanes as data. The clock tree stage builds that branch.
[[$block findBTerm scan_clk] getNet] setDoNotTouch 1
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net == "NULL" || [$port getName] in $clock_port_names || [llength [$net getITerms]] != 1} {
    continue
  }
  if {[string match BUF* [[[[lindex [$net getITerms] 0] getInst] getMaster] getName]]} {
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

write_db $::env(RESULTS_DIR)/4_scan_place.odb
write_def $::env(RESULTS_DIR)/4_scan_place.def
write_verilog $::env(RESULTS_DIR)/4_scan_place.v
