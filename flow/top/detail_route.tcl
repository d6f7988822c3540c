source $::env(FLOW_DIR)/platform.tcl
source [file dirname [info script]]/settings.tcl
set_threads

read_cells slow
read_db $::env(RESULTS_DIR)/6_1_global_route.odb
read_guides $::env(RESULTS_DIR)/6_1_global_route.guide
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# register-file pin columns
# The register file's abstract puts its M4 pins 24 nm from its own M4
# supply stripes, with its M4 obstruction 76 nm further in. A V4 dropped
# on such a pin brings its M4 pad within the stripes' wide-metal spacing
# and the obstruction's, and the router then pads it for minimum area into
# the stripes, which shorts the pin to the supply. Reached on M4 from the
# channel, the same pins leave almost no marker. An M5 blockage over each
# register file's pin column, from its pin edge to its M4 obstruction,
# leaves only that access.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m5 [[$block getTech] findLayer M5]
set regfile_master fakeregfile_128x64
set pin_column_width [expr {round(0.100 * $dbu)}]
set pin_columns 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $regfile_master} {
    continue
  }
  set box [$inst getBBox]
  set pin_x {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lappend pin_x [[$iterm getBBox] xMin]
    }
  }
  if {![llength $pin_x]} {
    error "pin columns: [$inst getName] has no signal pin"
  }
  set pin_x [lsort -integer -unique $pin_x]
  if {[lindex $pin_x 0] == [$box xMin] && [lindex $pin_x end] == [$box xMin]} {
    set x1 [$box xMin]
    set x2 [expr {$x1 + $pin_column_width}]
  } elseif {[llength $pin_x] == 1 && [lindex $pin_x 0] == [$box xMax] - round(0.024 * $dbu)} {
    set x2 [$box xMax]
    set x1 [expr {$x2 - $pin_column_width}]
  } else {
    error "pin columns: [$inst getName] has pins off its west and east edges ($pin_x)"
  }
  odb::dbObstruction_create $block $m5 $x1 [$box yMin] $x2 [$box yMax]
  incr pin_columns
}
puts "pin columns: M5 blockage over $pin_columns register files"
if {$pin_columns != 20} {
  error "pin columns: $pin_columns register files, 20 expected"
}

detailed_route -output_drc $::env(REPORTS_DIR)/6_2_route_drc.rpt -droute_time_limit $route_time_limit -verbose 1

write_db $::env(RESULTS_DIR)/6_2_detail_route.odb
write_def $::env(RESULTS_DIR)/6_2_detail_route.def
