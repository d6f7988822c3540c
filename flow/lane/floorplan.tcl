source [file dirname [info script]]/../platform.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../outline.tcl
source [file dirname [info script]]/../../pins/cluster_order.tcl
set_threads

# pins moved onto the die edge are reported one by one
suppress_message PPL 70

read_cells slow
read_verilog $::env(NETLIST)
link_design sce_lane
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl

# outline
# The long edge needs room for the cluster pins, 1,545 of them with six
# watchpoints, at 2 of 5 tracks on M3 and M5 (19.44 pins per um), plus
# 0.5 um kept free at each corner.
set pin_margin 0.5
set core_margin 0.54
set pin_count [llength [cluster_pin_names $cluster_max_watchpoints]]
set pins_per_um 0.0
dict for {layer pitch} $cluster_slot_pitch {
  set pins_per_um [expr {$pins_per_um + $cluster_slot_share / $pitch}]
}
set pin_width [expr {$pin_count / $pins_per_um + 2 * $pin_margin}]

# The outline is frozen in the settings. The cells are still summed at the
# size of the scan flops that replace them, so that a netlist that has
# outgrown the outline shows in the log.
set cell_area 0.0
set db [ord::get_db]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_area [expr {($lane_width - 2 * $core_margin) * ($lane_height - 2 * $core_margin)}]
if {$pin_width > $lane_width} {
  error [format "outline: the cluster pins need %.3f um of the %.3f um edge" $pin_width $lane_width]
}
puts [format "outline: cells %.0f um2, lane %.3f x %.3f um, %.1f%% of the core with taps" \
  $cell_area $lane_width $lane_height [expr {101.0 * $cell_area / $core_area}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $lane_width $lane_height] \
  -core_area [list $core_margin $core_margin [expr {$lane_width - $core_margin}] [expr {$lane_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# cluster pins, north edge
set names [cluster_pin_names $cluster_max_watchpoints]
set names [lmap name $names {expr {[llength [get_ports -quiet $name]] ? $name : [continue]}}]
set cluster_ports [get_ports -quiet {tap[*] lane_clk lane_rst_n strobe wp_hit[*]}]
if {[llength $names] != [llength $cluster_ports]} {
  error "cluster pins: [llength $cluster_ports] ports, [llength $names] in the order file"
}
set slots [cluster_pick_slots [cluster_slots $pin_margin [expr {$lane_width - $pin_margin}]] [llength $names]]
foreach name $names slot $slots {
  lassign $slot x layer
  place_pin -pin_name $name -layer $layer -location [list $x $lane_height] -force_to_die_boundary
}

# lane_rst_n
# The top reaches this pin through a gap in the lane's obstruction, so it
# must be on M5 under a window kept free of M6, with no other M5 pin on the
# next track, where the top's via pad would stand too close. The pin takes
# the nearest M5 track in its place in the order, and an M5 neighbour on the
# next track moves to a free M3 track on its own side.
set placed {}
foreach name $names slot $slots {
  dict set placed $name $slot
}
proc track_x {layer index} {
  global cluster_slot_pitch cluster_slot_offset
  expr {[dict get $cluster_slot_offset $layer] + $index * [dict get $cluster_slot_pitch $layer]}
}
proc track_of {layer x} {
  global cluster_slot_pitch cluster_slot_offset
  expr {round(($x - [dict get $cluster_slot_offset $layer]) / [dict get $cluster_slot_pitch $layer])}
}
proc neighbour_x {placed names name step} {
  lindex [dict get $placed [lindex $names [expr {[lsearch -exact $names $name] + $step}]]] 0
}
# the placement with lane_rst_n on M5 at x, or nothing
proc reset_placement {placed names reset_x} {
  dict set placed lane_rst_n [list $reset_x M5]
  dict for {name slot} $placed {
    lassign $slot x layer
    if {$name eq "lane_rst_n" || $layer ne "M5" || abs($x - $reset_x) > 0.049} {
      continue
    }
    set west [neighbour_x $placed $names $name -1]
    set east [neighbour_x $placed $names $name 1]
    set best {}
    for {set index [expr {[track_of M3 $x] - 4}]} {$index <= [track_of M3 $x] + 4} {incr index} {
      set candidate [track_x M3 $index]
      if {$candidate <= $west || $candidate >= $east || abs($candidate - $reset_x) < 0.036} {
        continue
      }
      if {[llength [dict filter $placed script {other other_slot} {expr {[lindex $other_slot 1] eq "M3" && abs([lindex $other_slot 0] - $candidate) < 0.001}}]]} {
        continue
      }
      if {![llength $best] || abs($candidate - $x) < abs($best - $x)} {
        set best $candidate
      }
    }
    if {![llength $best]} {
      return {}
    }
    dict set placed $name [list $best M3]
  }
  return $placed
}
set slot_x [lindex [dict get $placed lane_rst_n] 0]
set west [neighbour_x $placed $names lane_rst_n -1]
set east [neighbour_x $placed $names lane_rst_n 1]
set candidates {}
for {set index [track_of M5 $west]} {$index <= [track_of M5 $east]} {incr index} {
  set x [track_x M5 $index]
  if {$x > $west + 0.001 && $x < $east - 0.001} {
    lappend candidates [list [expr {abs($x - $slot_x)}] $x]
  }
}
set moved {}
foreach candidate [lsort -real -index 0 $candidates] {
  set moved [reset_placement $placed $names [lindex $candidate 1]]
  if {[llength $moved]} {
    break
  }
}
if {![llength $moved]} {
  error "lane_rst_n: no M5 track between its neighbours"
}
dict for {name slot} $moved {
  if {$name ne "lane_rst_n" && $slot ne [dict get $placed $name]} {
    lassign $slot x layer
    place_pin -pin_name $name -layer $layer -location [list $x $lane_height] -force_to_die_boundary
    puts [format "lane_rst_n: %s moved from %s at %.3f um to %s at %.3f um" $name \
      [lindex [dict get $placed $name] 1] [lindex [dict get $placed $name] 0] $layer $x]
  }
}
set placed $moved
set reset_x [lindex [dict get $placed lane_rst_n] 0]
set order [lmap entry [lsort -real -index 1 [lmap {name slot} $placed {list $name [lindex $slot 0]}]] {lindex $entry 0}]
if {$order ne $names} {
  error "lane_rst_n: the pins left the shared order"
}
place_pin -pin_name lane_rst_n -layer M5 -location [list $reset_x [expr {$lane_height - $reset_pin_depth / 2}]] \
  -pin_size [list 0.024 $reset_pin_depth] -force_to_die_boundary
lassign $reset_window window_width window_depth
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M6] \
  [expr {round(($reset_x - $window_width / 2) * $dbu)}] [expr {round(($lane_height - $window_depth) * $dbu)}] \
  [expr {round(($reset_x + $window_width / 2) * $dbu)}] [expr {round($lane_height * $dbu)}]
puts [format "lane_rst_n: M5 at x = %.3f um, M6 window %.1f x %.1f um" $reset_x $window_width $window_depth]

# spine pins, south edge
place_pins -hor_layers M4 -ver_layers {M3 M5} -corner_avoidance 2 \
  -exclude top:* -exclude left:* -exclude right:*

# keep-out under the cluster pins
# The placer keeps the four rows under the north edge free, so that about 19
# pins per um can reach their first cells. The band is soft because the taps
# under it are fixed and the legalizer may still use it.
set pin_band 1.08
create_blockage -soft -region [list 0 [expr {$lane_height - $pin_band}] $lane_width $lane_height]

# taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R

# power grid
source [file dirname [info script]]/pdn.tcl
pdngen

write_db $::env(RESULTS_DIR)/1_floorplan.odb
write_def $::env(RESULTS_DIR)/1_floorplan.def
