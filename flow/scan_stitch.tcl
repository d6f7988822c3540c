source [file dirname [info script]]/platform.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
set_threads

read_cells slow
read_db $::env(RESULTS_DIR)/3_global_place.odb

set block [ord::get_db_block]

# chains of each level by scan port bit and clock root
set chain_plan [dict create \
  lane {
    {0 lane_clk}
    {1 swp_clk}
  } \
  top {
    {16 swp_clk}
    {17 swp_clk}
    {18 xbar_clk}
    {19 apb_clk}
  }]
set chains [dict get $chain_plan $::env(LEVEL)]
set roots [lsort -unique [lmap chain $chains {lindex $chain 1}]]

proc fail {message} {
  error "scan stitch: $message"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_port_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

# clock root tracing
# Every input of a clock cell is followed back to ports, so the test clock
# mux (mapped to an AND-OR cell) gives its functional clock next to
# scan_clk, scan_mode and the inverted scan_mode. Only the functional
# clock ports count as roots.
set root_cache [dict create]
proc clock_ports {net depth} {
  global root_cache
  set id [$net getId]
  if {[dict exists $root_cache $id]} {
    return [dict get $root_cache $id]
  }
  if {$depth > 24} {
    fail "clock path deeper than 24 cells at net [$net getName]"
  }
  set port [input_port_of $net]
  if {$port ne ""} {
    set found [list $port]
  } else {
    set driver [driver_of $net]
    if {$driver == "NULL"} {
      fail "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *DFF* $master] || [string match SDF* $master]} {
      fail "clock net [$net getName] is driven by the flop [$inst getName]"
    }
    set found {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      set input [$iterm getNet]
      if {$input != "NULL"} {
        lappend found {*}[clock_ports $input [expr {$depth + 1}]]
      }
    }
    set found [lsort -unique $found]
  }
  dict set root_cache $id $found
  return $found
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_location {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm == "NULL"} {
    fail "no port $name"
  }
  lassign [$bterm getFirstPinLocation] placed x y
  if {!$placed} {
    fail "port $name is not placed"
  }
  list $x $y
}

# flops by domain
set domain_flops [dict create]
foreach root $roots {
  dict set domain_flops $root {}
}
set flop_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDFH* $master]} {
    continue
  }
  if {[string match *reset_sync.* [$inst getName]]} {
    fail "reset synchronizer flop [$inst getName] is a scan flop"
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net == "NULL"} {
    fail "[$inst getName] has no clock"
  }
  set found [lmap port [clock_ports $clock_net 0] {
    if {$port ni $roots} continue
    set port
  }]
  if {[llength $found] != 1} {
    fail "[$inst getName] traces to clock roots {$found}, expected exactly one of {$roots}"
  }
  dict lappend domain_flops [lindex $found 0] $inst
  incr flop_count
}
foreach root $roots {
  puts "scan stitch: [llength [dict get $domain_flops $root]] flops on $root"
}

# die geometry
set die [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Each chain is laid out as a fold over strips parallel to the edge of its
# ports. It leaves the edge through one half of every strip and comes back
# through the other half, so that both chain ends stay near the ports even
# where the flops of a domain are unevenly spread. Within a strip the flops
# snake along the edge. u is the distance from the port edge and v runs
# along it.
proc port_edge {x y} {
  global die_x0 die_y0 die_x1 die_y1
  set distances [list \
    west [expr {$x - $die_x0}] east [expr {$die_x1 - $x}] \
    south [expr {$y - $die_y0}] north [expr {$die_y1 - $y}]]
  set best west
  foreach {edge distance} $distances {
    if {$distance < [dict get $distances $best]} {
      set best $edge
    }
  }
  return $best
}

proc to_uv {edge x y} {
  global die_x0 die_y0 die_x1 die_y1
  switch $edge {
    west  {list [expr {$x - $die_x0}] $y}
    east  {list [expr {$die_x1 - $x}] $y}
    south {list [expr {$y - $die_y0}] $x}
    north {list [expr {$die_y1 - $y}] $x}
  }
}

# points are {inst u v}
proc fold {points start_v} {
  global row_height
  set count [llength $points]
  if {$count < 4} {
    return [lsort -real -index 1 $points]
  }
  set us [lmap point $points {lindex $point 1}]
  set vs [lmap point $points {lindex $point 2}]
  set area [expr {([tcl::mathfunc::max {*}$us] - [tcl::mathfunc::min {*}$us] + $row_height) * \
    ([tcl::mathfunc::max {*}$vs] - [tcl::mathfunc::min {*}$vs] + $row_height)}]
  set width [expr {max($row_height, sqrt(1.5 * $area / $count))}]
  set median [lindex [lsort -real $vs] [expr {$count / 2}]]
  set outward_low [expr {$start_v < $median}]

  set strips [dict create]
  foreach point $points {
    dict lappend strips [expr {int([lindex $point 1] / $width)}] $point
  }
  set keys [lsort -integer [dict keys $strips]]
  set outward {}
  set back {}
  set upward 1
  foreach key $keys {
    set strip [lsort -real -index 2 [dict get $strips $key]]
    set half [expr {[llength $strip] / 2}]
    set low [lrange $strip 0 [expr {$half - 1}]]
    set high [lrange $strip $half end]
    if {!$outward_low} {
      lassign [list $high $low] low high
    }
    lappend outward {*}[expr {$upward ? $low : [lreverse $low]}]
    set back [concat [expr {$upward ? [lreverse $high] : $high}] $back]
    set upward [expr {!$upward}]
  }
  concat $outward $back
}

# the database keeps the netlist's escapes in names (stage\[0\])
proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc is_sync_first_stage {inst} {
  regexp {(^|\.)stage\[0\]} [plain_name $inst]
}

proc wire_length {locations} {
  set total 0
  foreach a [lrange $locations 0 end-1] b [lrange $locations 1 end] {
    set total [expr {$total + abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
  }
  return $total
}

# chain order
set chain_orders [dict create]
foreach root $roots {
  set members [lmap chain $chains {
    if {[lindex $chain 1] ne $root} continue
    lindex $chain 0
  }]
  set flops [dict get $domain_flops $root]
  if {[llength $flops] == 0} {
    fail "no scan flops on $root"
  }
  set edge [port_edge {*}[port_location "scan_in\[[lindex $members 0]\]"]]
  set points [lmap inst $flops {
    list $inst {*}[to_uv $edge {*}[center $inst]]
  }]

  # Two chains of one domain split it along the port edge, and the chain
  # whose scan_in lies lower along the edge takes the lower half.
  set members [lsort -command [list apply {{edge a b} {
    set va [lindex [to_uv $edge {*}[port_location "scan_in\[$a\]"]] 1]
    set vb [lindex [to_uv $edge {*}[port_location "scan_in\[$b\]"]] 1]
    expr {$va < $vb ? -1 : ($va > $vb ? 1 : 0)}
  }} $edge] $members]
  set by_v [lsort -real -index 2 $points]
  set share [expr {double([llength $points]) / [llength $members]}]
  set index 0
  foreach bit $members {
    set first [expr {int(round($index * $share))}]
    set last [expr {int(round(($index + 1) * $share)) - 1}]
    set start_v [lindex [to_uv $edge {*}[port_location "scan_in\[$bit\]"]] 1]
    set order [lmap point [fold [lrange $by_v $first $last] $start_v] {lindex $point 0}]

    # A synchronizer first stage can go metastable in functional mode and
    # must not drive scan_out, so the last other flop is moved to the end.
    if {[is_sync_first_stage [lindex $order end]]} {
      for {set position [expr {[llength $order] - 2}]} {$position >= 0} {incr position -1} {
        if {![is_sync_first_stage [lindex $order $position]]} {
          break
        }
      }
      if {$position < 0} {
        fail "chain $bit holds only synchronizer first stages"
      }
      set moved [lindex $order $position]
      set order [lreplace $order $position $position]
      lappend order $moved
    }
    dict set chain_orders $bit [list $root $order]
    incr index
  }
}

# scan_en tree check
# SE stays on the scan_en tree that the placer buffered. Each SE pin must
# reach the port through buffers and an even number of inverters.
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port == "NULL"} {
  fail "no scan_en port"
}
set scan_en_nets [dict create [[$scan_en_port getNet] getId] 0]
set tree_cells {}
set pending [list [$scan_en_port getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set parity [dict get $scan_en_nets [$net getId]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV)} $master]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output == "NULL" || [dict exists $scan_en_nets [$output getId]]} {
      continue
    }
    dict set scan_en_nets [$output getId] [expr {$parity ^ [string match INV* $master]}]
    lappend tree_cells $inst
    lappend pending $output
  }
}

# stitching
proc flop_output {inst} {
  global block
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block "scan_link_[$inst getId]"]
    $iterm connect $net
  }
  return $net
}

set stitched {}
set results {}
dict for {bit entry} $chain_orders {
  lassign $entry root order
  set scan_in_net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  if {$scan_in_net == "NULL"} {
    fail "scan_in\[$bit\] has no net"
  }
  set previous $scan_in_net
  foreach inst $order {
    set se_net [[$inst findITerm SE] getNet]
    if {$se_net == "NULL" || ![dict exists $scan_en_nets [$se_net getId]] || \
        [dict get $scan_en_nets [$se_net getId]] != 0} {
      fail "SE of [$inst getName] is not driven by scan_en"
    }
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [flop_output $inst]
    lappend stitched $inst
  }

  # The RTL drives scan_out through a port buffer from a tie cell. The
  # buffer is kept and takes the last flop instead.
  set scan_out [$block findBTerm "scan_out\[$bit\]"]
  set out_net [$scan_out getNet]
  set driver [expr {$out_net == "NULL" ? "NULL" : [driver_of $out_net]}]
  if {$driver != "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer_input [[$driver getInst] findITerm A]
    $buffer_input disconnect
    $buffer_input connect $previous
  } else {
    if {$out_net != "NULL"} {
      $scan_out disconnect
    }
    $scan_out connect $previous
  }

  set length [llength $order]
  set locations [list [port_location "scan_in\[$bit\]"]]
  foreach inst $order {
    lappend locations [center $inst]
  }
  lappend locations [port_location "scan_out\[$bit\]"]
  set unit [expr {double([$block getDbUnitsPerMicron])}]
  set microns [expr {[wire_length $locations] / $unit}]
  set head [expr {[wire_length [lrange $locations 0 1]] / $unit}]
  set tail [expr {[wire_length [lrange $locations end-1 end]] / $unit}]
  lappend results [list $bit $root $order [expr {$length % 2}] $microns]
  puts [format "scan stitch: chain %d on %s, %d flops, %s, %.0f um of chain wire, ends %.0f um and %.0f um from its ports" \
    $bit $root $length [expr {$length % 2 ? "inverting" : "not inverting"}] $microns $head $tail]
}
if {[llength $stitched] != $flop_count || [llength [lsort -unique $stitched]] != $flop_count} {
  fail "[llength $stitched] flops stitched out of $flop_count"
}

# dead logic
# Buffers of the scan_en tree whose loads were all SI pins, and the tie
# cells of the old scan_out, now drive nothing and are removed.
set candidates $tree_cells
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    lappend candidates $inst
  }
}
set removed 0
set changed 1
while {$changed} {
  set changed 0
  set kept {}
  foreach inst $candidates {
    set outputs [lmap iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] == "NULL"} continue
      set iterm
    }]
    set loads 0
    foreach iterm $outputs {
      set net [$iterm getNet]
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
    if {$loads > 0} {
      lappend kept $inst
      continue
    }
    foreach iterm $outputs {
      set net [$iterm getNet]
      $iterm disconnect
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
    incr removed
    set changed 1
  }
  set candidates $kept
}
puts "scan stitch: $removed cells left without loads removed"

# chain list
set list_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $list_file "# scan chains of $design, generated by flow/scan_stitch.tcl"
puts $list_file "# chain <scan port bit> <clock root> <flops> <inverting>"
puts $list_file "# flop <scan port bit> <position from scan_in> <instance>"
foreach result [lsort -integer -index 0 $results] {
  lassign $result bit root order inverting
  puts $list_file "chain $bit $root [llength $order] $inverting"
  set position 0
  foreach inst $order {
    puts $list_file "flop $bit $position [plain_name $inst]"
    incr position
  }
}
close $list_file

write_db $::env(RESULTS_DIR)/3_scan_stitch.odb
write_def $::env(RESULTS_DIR)/3_scan_stitch.def
write_verilog $::env(RESULTS_DIR)/3_scan_stitch.v
