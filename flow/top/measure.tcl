proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

proc clock_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  expr {($early + $late) / 2.0}
}

# flops only: clock gates and macro pins are no registers of the tree
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[regexp {^(SDF|DFF|ASYNC)} [get_property [get_property $pin instance] ref_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc lane_clock_pins {port} {
  get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == sce_lane" *] -filter "name == $port"
}

# min, mean and max of the arrivals at the pins, in ps
proc arrival_spread {pins} {
  set times [lmap pin $pins {clock_arrival $pin}]
  if {[llength $times] == 0} {
    return {0 0 0 0}
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  list [llength $times] [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]
}

# The lane's model carries the latency of its own tree as clock tree paths
# on the pin, tabled by the slew there. The figure taken is the mean of the
# early and late rise at 40 ps, about what the top's leaves give. A placed
# lane's model gives 0.
proc lane_clock_latency {liberty pin} {
  set channel [open $liberty]
  set text [read $channel]
  close $channel
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    error "lane latency: $liberty is not in ps"
  }
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "lane latency: no pin $pin in $liberty"
  }
  set end [string first "pin(" $text [expr {$start + 5}]]
  set body [string range $text $start $end]
  set times {}
  foreach side {min max} {
    set pattern [string map [list SIDE $side] {SIDE_clock_tree_path;\s*cell_rise\((\w+)\)\s*.\s*values\("([^"]+)"\)}]
    if {![regexp $pattern $body -> template values]} {
      error "lane latency: no ${side}_clock_tree_path on $pin in $liberty"
    }
    set values [split $values ,]
    if {$template eq "scalar"} {
      lappend times [lindex $values 0]
      continue
    }
    set pattern [string map [list NAME $template] {lu_table_template\(NAME\)\s*.[^.]*?index_1\("([^"]+)"\)}]
    if {![regexp $pattern $text -> index]} {
      error "lane latency: no template $template in $liberty"
    }
    set position [lsearch -real [split $index ,] 40]
    if {$position < 0} {
      error "lane latency: template $template has no 40 ps slew"
    }
    lappend times [lindex $values $position]
  }
  expr {([lindex $times 0] + [lindex $times 1]) / 2.0}
}

proc report_clock_tree {clocks lane_latency} {
  puts [format "%-10s %6s %8s %8s %8s %6s" clock sinks min mean max skew]
  foreach clock $clocks {
    lassign [arrival_spread [register_clock_pins $clock]] count low mean high
    puts [format "%-10s %6d %8.1f %8.1f %8.1f %6.1f" $clock $count $low $mean $high [expr {$high - $low}]]
    set lane_pins [lane_clock_pins $clock]
    if {$clock eq "swp_clk" && [llength $lane_pins] > 0} {
      lassign [arrival_spread $lane_pins] count low mean high
      puts [format "%-10s %6d %8.1f %8.1f %8.1f %6.1f" "lane pins" $count $low $mean $high [expr {$high - $low}]]
      set both {}
      foreach pin [register_clock_pins $clock] {
        lappend both [clock_arrival $pin]
      }
      foreach pin $lane_pins {
        lappend both [expr {[clock_arrival $pin] + $lane_latency}]
      }
      set low [tcl::mathfunc::min {*}$both]
      set high [tcl::mathfunc::max {*}$both]
      puts [format "%-10s %6d %8.1f %8s %8.1f %6.1f" "both levels" [llength $both] $low "" $high [expr {$high - $low}]]
    }
  }
}

# worst and total negative slack of one clock's paths in one scene
proc clock_slack {scene clock delay} {
  set paths [find_timing_paths -scenes $scene -path_group $clock -path_delay $delay \
    -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack -slack_max 0]
  set total 0.0
  foreach path $paths {
    set total [expr {$total + [get_property $path slack]}]
  }
  set worst [find_timing_paths -scenes $scene -path_group $clock -path_delay $delay -group_path_count 1]
  if {[llength $worst] == 0} {
    return {}
  }
  list [get_property [lindex $worst 0] slack] $total [llength $paths]
}

proc is_physical {master} {
  regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]
}

set report_clocks {lane_clk_0 lane_clk_1 lane_clk_2 lane_clk_3 lane_clk_4 lane_clk_5 lane_clk_6 lane_clk_7 swp_clk xbar_clk apb_clk scan_clk}

proc report_stage {stage} {
  global report_clocks
  file mkdir $::env(REPORTS_DIR)
  set out [open $::env(REPORTS_DIR)/$stage.slack.tsv w]
  puts $out "scene\tclock\tsetup_wns\tsetup_tns\tsetup_failing\thold_wns\thold_tns\thold_failing"
  foreach scene [sta::scenes] {
    set scene_name [$scene name]
    foreach clock $report_clocks {
      # scan_clk is a clock of shift mode only, and the others of func mode
      if {[string match shift_* $scene_name] != ($clock eq "scan_clk")} {
        continue
      }
      set setup [clock_slack $scene_name $clock max]
      set hold [clock_slack $scene_name $clock min]
      if {[llength $setup] == 0 && [llength $hold] == 0} {
        continue
      }
      lassign $setup setup_wns setup_tns setup_failing
      lassign $hold hold_wns hold_tns hold_failing
      set line [list $scene_name $clock]
      foreach value [list $setup_wns $setup_tns $setup_failing $hold_wns $hold_tns $hold_failing] {
        lappend line [expr {$value eq "" ? "-" : [format %.1f $value]}]
      }
      puts $out [join $line \t]
      puts [format "%-14s %-10s setup %8s / %10s (%s)  hold %8s / %10s (%s)" {*}$line]
    }
  }
  close $out

  # cells
  set block [ord::get_db_block]
  set cells 0
  set area 0.0
  set slvt 0
  set hold_cells 0
  set hold_area 0.0
  set macro_area 0.0
  set lane_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      if {[$master getName] eq "sce_lane"} {
        set lane_area [expr {$lane_area + [master_area $master]}]
      } else {
        set macro_area [expr {$macro_area + [master_area $master]}]
      }
      continue
    }
    if {[is_physical $master]} {
      continue
    }
    incr cells
    set area [expr {$area + [master_area $master]}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    if {[string match hold* [$inst getName]]} {
      incr hold_cells
      set hold_area [expr {$hold_area + [master_area $master]}]
    }
  }
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
  set taps 0.0
  foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} {
      set taps [expr {$taps + [master_area [$inst getMaster]]}]
    }
  }
  set utilization [expr {100.0 * ($area + $taps + $macro_area) / ($die_area - $lane_area)}]
  puts [format "cells %d, area %.1f um2, utilization %.1f%% (top cells, taps and SRAMs over the die less the lanes)" \
    $cells $area $utilization]
  puts [format "hold buffers %d, %.1f um2, %.1f%% of cell area" $hold_cells $hold_area [expr {100.0 * $hold_area / $area}]]
  puts [format "SLVT cells %d, %.1f%% of cells" $slvt [expr {100.0 * $slvt / $cells}]]
}
