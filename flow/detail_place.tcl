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

# port registers
# A register that drives an output with a tight budget is moved beside its
# pin, with the cells between them, so that the path needs no long wire.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "port registers: [$net getName] has no driver"
}
foreach port [get_ports -quiet $port_registers] {
  set bterm [$block findBTerm [get_full_name $port]]
  set insts {}
  set iterm [driver_of [$bterm getNet]]
  while {1} {
    set inst [$iterm getInst]
    lappend insts $inst
    if {[[$inst getMaster] isSequential]} {
      break
    }
    set inputs [lmap term [$inst getITerms] {expr {[$term isInputSignal] && [$term getNet] ne "NULL" ? $term : [continue]}}]
    if {[llength $inputs] != 1 || [llength $insts] > 3} {
      error "port registers: [get_full_name $port] is not driven by a register through single-input cells"
    }
    set iterm [driver_of [[lindex $inputs 0] getNet]]
  }
  set pin [$bterm getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - 2 * $dbu)}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - 2 * $dbu)}]
  foreach inst $insts {
    $inst setLocation $x $y
  }
  puts "port registers: [get_full_name $port] from [[lindex $insts end] getName], [llength $insts] cells"
}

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
