# Hold buffers of a database by the endpoint group that they serve, with
# their share of the cell area. A buffer counts as a hold buffer by the name
# that the repair gives it.
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl

read_cells slow
read_db $::env(DATABASE)

proc group_of {pin} {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    foreach {pattern group} {tap_* cluster strobe_* cluster wp_hit* cluster apb_* apb axis_* axis xbar_* xbar scan_* scan rb_* readback cfg_* configuration} {
      if {[string match $pattern $name]} {
        return "port $group"
      }
    }
    return "port other"
  }
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[string match fake* $master]} {
    return "sram inputs"
  }
  if {$master eq "sce_lane"} {
    return "lane links"
  }
  if {[string match */SI $name]} {
    return "scan"
  }
  return "register inputs"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set total_area 0.0
set counts {}
set areas {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set total_area [expr {$total_area + $area}]
  if {![string match hold* [$inst getName]]} {
    continue
  }
  set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  set ends [get_fanout -from $output -endpoints_only]
  set group [expr {[llength $ends] ? [group_of [lindex $ends 0]] : "no endpoint"}]
  dict incr counts $group
  dict set areas $group [expr {[dict exists $areas $group] ? [dict get $areas $group] + $area : $area}]
}
set hold_area 0.0
puts [format "%-22s %7s %10s %8s" group buffers "area um2" "share"]
foreach group [lsort [dict keys $counts]] {
  set area [dict get $areas $group]
  set hold_area [expr {$hold_area + $area}]
  puts [format "%-22s %7d %10.1f %7.2f%%" $group [dict get $counts $group] $area [expr {100 * $area / $total_area}]]
}
puts [format "%-22s %7d %10.1f %7.2f%% of %.1f um2 of cells" all [tcl::mathop::+ {*}[dict values $counts]] $hold_area [expr {100 * $hold_area / $total_area}] $total_area]
