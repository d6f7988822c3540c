source [file dirname [info script]]/../platform.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../outline.tcl
source [file dirname [info script]]/../../pins/cluster_order.tcl
set_threads

# pins moved onto the die edge are reported one by one
suppress_message PPL 70

read_cells slow
read_verilog $::env(NETLIST)
link_design sce_top
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  expr {round($value * $dbu)}
}

# outline
set lane_master [$db findMaster sce_lane]
set lane_width [expr {double([$lane_master getWidth]) / $dbu}]
set lane_height [expr {double([$lane_master getHeight]) / $dbu}]
set die_width [expr {4 * $lane_width + $compressor_width}]
set die_height [expr {2 * $lane_height + $spine_height}]
# The lanes abut the die edge, so the core is the whole die.
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# lanes
# Lane n is the instance whose lane_clk is fed by lane_clk_n. Lanes 0 to 3
# form the north row and 4 to 7 the mirrored south row, west to east.
set spine_bottom $lane_height
set spine_top [expr {$lane_height + $spine_height}]
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sce_lane"} {
    continue
  }
  set port_name [[[[$inst findITerm lane_clk] getNet] getBTerms] getName]
  if {![regexp {^lane_clk_(\d+)$} $port_name -> n]} {
    error "lanes: [$inst getName] has lane_clk from $port_name"
  }
  dict set lanes $n $inst
  set x [expr {($n % 4) * $lane_width}]
  if {$n < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $spine_top] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $x 0] -orientation MX -exact
  }
}
if {[dict size $lanes] != 8} {
  error "lanes: [dict size $lanes] found"
}

# compressor macros
# West to east: the bucket column (pins west, facing the spine), history
# copies 0 and 1 facing one channel, copies 2 and 3 facing the next, and the
# two capture buffers stacked in one column with their pins east, facing the
# die edge and the stream ports. Pins are on the west edge in R0 and on the
# east in MY.
set regfile_columns {}
set capture_buffers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 {
      if {[regexp {bucket_bank_(\d+)} $name -> bank]} {
        dict set regfile_columns bucket $bank $inst
      } elseif {[regexp {history_copy_(\d+)_bank_(\d+)} $name -> copy bank]} {
        dict set regfile_columns history_$copy $bank $inst
      } else {
        error "macros: $name is neither bucket nor history"
      }
    }
    fakeram_256x128 {
      lappend capture_buffers $name
    }
  }
}
set capture_buffers [lsort -dictionary $capture_buffers]
if {[dict size $regfile_columns] != 5 || [llength $capture_buffers] != 2} {
  error "macros: [dict size $regfile_columns] register-file columns, [llength $capture_buffers] capture buffers"
}

set regfile [$db findMaster fakeregfile_128x64]
set buffer [$db findMaster fakeram_256x128]
set regfile_width [expr {double([$regfile getWidth]) / $dbu}]
set regfile_height [expr {double([$regfile getHeight]) / $dbu}]
set buffer_width [expr {double([$buffer getWidth]) / $dbu}]
set buffer_height [expr {double([$buffer getHeight]) / $dbu}]
set compressor_x [expr {4 * $lane_width}]

# Macro pins are 24 nm squares at the edge, on a 0.144 um pitch from 0.06 um
# above the origin, so origins on the 0.048 um grid put them on M4 tracks.
# Facing columns are one M4 track apart in y, so that their pins never share
# a track and each pin's wire can cross the channel.
set grid 0.048
set column_bottom [expr {floor(($die_height - 4 * $regfile_height) / 2 / $grid) * $grid}]
# The two capture buffers stand one M4 track apart. The buffer's M4
# obstruction covers the whole macro, and its lowest pin lies 48 nm above
# its bottom edge, so abutted, the upper buffer's pin would stand 48 nm
# from the lower one's obstruction, inside the 72 nm wide-metal spacing
# (top R24: 3 router markers on that pin's net).
set buffer_gap $grid
set buffer_bottom [expr {floor(($die_height - 2 * $buffer_height - $buffer_gap) / 2 / $grid) * $grid}]

set channel $pair_channel_width
set east_channel $east_channel_width
set macros_width [expr {5 * $regfile_width + $buffer_width}]
set first_channel [expr {$compressor_width - $macros_width - 2 * $channel - $east_channel}]
puts [format "compressor channels: first %.3f um, pairs %.3f um, east %.3f um" $first_channel $channel $east_channel]

set x [expr {$compressor_x + $first_channel}]
foreach {column orientation lift} {bucket R0 0 history_0 MY 0 history_1 R0 1 history_2 MY 0 history_3 R0 1} {
  dict for {bank inst} [dict get $regfile_columns $column] {
    set y [expr {$column_bottom + $bank * $regfile_height + $lift * $grid}]
    # The bucket banks stand two below and two above the spine's height, so
    # that the spine runs on past the first channel into the bucket column,
    # where its wires to the macros have room to turn.
    if {$column eq "bucket"} {
      set y [expr {$bank < 2 ? floor(($spine_bottom - (2 - $bank) * $regfile_height) / $grid + 1e-6) * $grid
                             : ceil(($spine_top + ($bank - 2) * $regfile_height) / $grid - 1e-6) * $grid}]
    }
    place_macro -macro_name [$inst getName] -orientation $orientation -exact -location [list $x $y]
  }
  set x [expr {$x + $regfile_width}]
  if {$orientation eq "MY"} {
    set x [expr {$x + $channel}]
  }
}
foreach name $capture_buffers slot {0 1} {
  place_macro -macro_name $name -orientation MY -exact \
    -location [list $x [expr {$buffer_bottom + $slot * ($buffer_height + $buffer_gap)}]]
}

# cluster ports
# Each port is placed on the die edge right over the lane pin it feeds, on
# the same layer and with the shape of the lane's pin in the lane's layout,
# which the abstract gives one database unit short of the edge (see the
# lane's views), so that the port does not lie wholly inside the lane's pin:
# the sign-off's extraction refuses that (ODB-0420).
# lane_rst_n also has a wire to the APB block's reset observer, which comes
# over the lane on M7 and down through the lane's M6 window onto the M5 pin.
# With the port on M5 over the pin's end (top R11 to R13), the router could
# land no via on it: at the north edge it jogged on M4 inside the lane's
# cover, a short with the lane, and at the south edge its via pads stood
# outside the die. Its port is therefore a plain M6 wire in the window,
# over the pin, on the M6 track nearest the edge whose via pads stay 48 nm
# inside the die, and the router drops one via from it onto the pin.
# The placer of single pins refuses a shape over a lane that is not wholly
# its pin, so the ports are made in the database.
set watchpoints [llength [get_ports -quiet wp_hit_0*]]
set edge [[$block getDieArea] yMax]
set m6 [[ord::get_db_tech] findLayer M6]
set m6_tracks [[$block findTrackGrid $m6] getGridY]
set m6_half_width [expr {[$m6 getWidth] / 2}]
set via_room [um 0.048]
set reset_track [dict create \
  north [tcl::mathfunc::max {*}[lmap y $m6_tracks {expr {$y + $via_room <= $edge ? $y : 0}}]] \
  south [tcl::mathfunc::min {*}[lmap y $m6_tracks {expr {$y - $via_room >= 0 ? $y : $edge}}]]]
puts "cluster ports: lane_rst_n on M6 at y = [expr {[dict get $reset_track north] / double($dbu)}] um (north) and [expr {[dict get $reset_track south] / double($dbu)}] um (south)"
foreach {n inst} $lanes {
  foreach pin [cluster_pin_names $watchpoints] {
    set iterm [$inst findITerm $pin]
    set box [$iterm getBBox]
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    if {$pin eq "lane_rst_n"} {
      set layer $m6
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [dict get $reset_track [expr {$n < 4 ? "north" : "south"}]]
      set rect [list [expr {$x - [um 0.036]}] [expr {$y - $m6_half_width}] [expr {$x + [um 0.036]}] [expr {$y + $m6_half_width}]]
    } elseif {$n < 4} {
      set rect [list [$box xMin] [expr {$edge - [$box dy] - 1}] [$box xMax] $edge]
    } else {
      set rect [list [$box xMin] 0 [$box xMax] [expr {[$box dy] + 1}]]
    }
    set bterm [$block findBTerm [cluster_port_name $pin $n]]
    if {[llength [$bterm getBPins]]} {
      error "cluster ports: [$bterm getName] is placed already"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer {*}$rect
    $bpin setPlacementStatus FIRM
  }
}

# other ports
# West, in the spine's 20 um of edge: APB, sweep clock, scan, xbar input.
# East: AXI4-Stream and xbar output.
set east_ports {}
set west_ports {}
foreach port [get_ports *] {
  set name [get_name $port]
  if {[regexp {^(axis_|xbar_out)} $name]} {
    lappend east_ports $name
  } elseif {![regexp {_[0-7](\[\d+\])?$} $name]} {
    lappend west_ports $name
  }
}
set_io_pin_constraint -pin_names $west_ports -region left:[expr {$spine_bottom + 0.3}]-[expr {$spine_top - 0.3}]
set_io_pin_constraint -pin_names $east_ports -region right:*
# The core grid's M6 stripe pairs run out to the west and east edges, and on
# top R11 the placer, which runs before the grid is built, put 14 ports on
# M6 tracks under them, shorted to the supply. The ports keep 0.1 um clear of
# each pair's place, and once the grid is built no port on M6 may touch one.
# The placer's slots are the pins' centres, so the bands it leaves out are
# wider than the clearance by half a pin.
set stripe_clearance 0.1
set slot_margin [expr {$stripe_clearance + 0.05}]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]
set excluded {}
for {set y [expr {$core_m6_offset - $core_m6_width / 2}]} {$y < $die_height} {set y [expr {$y + $core_m6_pitch}]} {
  set low [expr {max(0.0, $y - $slot_margin)}]
  set high [expr {min($die_height, $y + 2 * $core_m6_width + $core_m6_spacing + $slot_margin)}]
  foreach edge {left right} {
    lappend excluded -exclude [format "%s:%.3f-%.3f" $edge $low $high]
  }
}
puts "ports: [expr {[llength $excluded] / 4}] M6 stripe pairs kept free at the west and east edges"
# The 386 west ports get 19.9 um of edge, so they may take every track.
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 1 -min_distance_in_tracks {*}$excluded

# xbar pipeline
# The first register stands about 110 um from the west edge and the second
# at the west side of the compressor block, which splits the run across the
# die into wires that a 1 GHz stage can cross. The second stage spreads over
# the spine's last 30 um, since 12 um left its 512 wires the densest spot
# of the spine's east end.
proc spine_region {name x_low x_high cells} {
  global block spine_bottom spine_top
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [um $x_low] [um $spine_bottom] [um $x_high] [um $spine_top]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  puts "region $name: [llength $cells] registers"
  foreach cell $cells {
    $group addInst [$block findInst [get_full_name $cell]]
  }
}
set first_stage [get_cells -of_objects [get_fanout -from [get_ports xbar_in*] -endpoints_only]]
set second_stage [get_cells -of_objects [get_fanin -to [get_ports xbar_out*] -startpoints_only]]
spine_region xbar_first 104 116 $first_stage
spine_region xbar_second [expr {$compressor_x - 30}] $compressor_x $second_stage

# taps
# Rows stop 1.35 um short of a macro's top and bottom, one row more than
# the power grid's 1.08 um halo, so that the last rail still meets a strap.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.08 -halo_width_y 1.35

# power grid
source [file dirname [info script]]/pdn.tcl
pdngen

# no edge port on M6 touches an M6 stripe of the grid
set die [$block getDieArea]
set stripes {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} {
        lappend stripes $box
      }
    }
  }
}
set touching {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$port getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M6" || ([$box xMin] > [$die xMin] && [$box xMax] < [$die xMax])} {
        continue
      }
      foreach stripe $stripes {
        if {[$box xMin] <= [$stripe xMax] && [$stripe xMin] <= [$box xMax]
            && [$box yMin] < [$stripe yMax] + [um $stripe_clearance] && [$stripe yMin] - [um $stripe_clearance] < [$box yMax]} {
          lappend touching [$port getName]
        }
      }
    }
  }
}
if {[llength $touching]} {
  error "ports: [llength $touching] edge ports on M6 within $stripe_clearance um of a stripe: [lrange $touching 0 4]"
}

write_db $::env(RESULTS_DIR)/1_floorplan.odb
write_def $::env(RESULTS_DIR)/1_floorplan.def
