source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
source $::env(FLOW_DIR)/../pins/cluster_order.tcl

read_cells slow
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# signal pins by edge
# Supply pins cover the block rather than an edge and are left out.
set rows {}
set inset {}
set inset_limit 0.2
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    # Distance of the shape to each edge. A shape on the edge is 0 away.
    # The top's lane_rst_n_N ports are pieces of M6 wire just inside the
    # edge, over their lane pins, and take the nearest edge if it lies
    # within $inset_limit um.
    set gaps [list \
      [expr {([$die yMax] - [$box yMax]) / double($dbu)}] \
      [expr {([$die xMax] - [$box xMax]) / double($dbu)}] \
      [expr {([$box yMin] - [$die yMin]) / double($dbu)}] \
      [expr {([$box xMin] - [$die xMin]) / double($dbu)}]]
    set side [lindex [lsort -real -indices $gaps] 0]
    set gap [lindex $gaps $side]
    if {$gap > $inset_limit} {
      error "pins: [$bterm getName] is on no edge ([format %.3f $gap] um inside the nearest)"
    }
    if {$gap > 0} {
      lappend inset [format "%s %.3f" [$bterm getName] $gap]
    }
    set position [expr {$side % 2 == 0 ? $x : $y}]
    lappend rows [list $side $position [lindex {north east south west} $side] [$bterm getName] $layer $x $y]
  }
}

# edges clockwise from north, each west to east or south to north
set rows [lsort -integer -index 0 [lsort -real -index 1 $rows]]
set out [open $::env(OUT_PINS) w]
puts $out "# edge name layer x y (um, centre of the shape)"
foreach entry $inset {
  puts $out "# [lindex $entry 0] lies [lindex $entry 1] um inside its edge"
}
foreach row $rows {
  puts $out [format "%s %s %s %.3f %.3f" {*}[lrange $row 2 end]]
}
close $out

# The cluster pins of the lane and of each lane's ports at the top must
# run west to east in the order of the shared file.
proc edge_order {names} {
  global rows
  set found {}
  foreach row $rows {
    if {[lindex $row 3] in $names} {
      lappend found [lindex $row 3]
    }
  }
  return $found
}
set watchpoints [llength [lsearch -all -glob [lmap row $rows {lindex $row 3}] {wp_hit*}]]
if {$::env(LEVEL) eq "lane"} {
  set order [cluster_pin_names $watchpoints]
  if {[edge_order $order] ne $order} {
    error "pins: the lane's cluster pins are not in the order of pins/cluster_order.tcl"
  }
  set out [open $::env(OUT_ORDER) w]
  puts $out "# position lane_pin top_port layer x (um, from the lane's west edge)"
  set position 0
  foreach name $order {
    set row [lindex $rows [lsearch -exact -index 3 $rows $name]]
    puts $out [format "%d %s %s %s %.3f" $position $name [cluster_port_name $name N] [lindex $row 4] [lindex $row 5]]
    incr position
  }
  close $out
} else {
  set watchpoints [expr {$watchpoints / 8}]
  for {set lane 0} {$lane < 8} {incr lane} {
    set order [lmap name [cluster_pin_names $watchpoints] {cluster_port_name $name $lane}]
    if {[edge_order $order] ne $order} {
      error "pins: the ports of cluster $lane are not in the order of pins/cluster_order.tcl"
    }
  }
}
puts "pins: [llength $rows] pins of $design written, [llength $inset] of them inside the edge: [join $inset {, }]"
