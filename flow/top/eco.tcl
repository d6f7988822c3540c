source $::env(FLOW_DIR)/platform.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/measure.tcl
set_threads

set ::clock_tree_built 1
read_corners $scene_corners
read_db $::env(RESULTS_DIR)/6_2_detail_route.odb
define_scenes $scene_corners
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# timing on the extracted routes
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults
write_spef $::env(RESULTS_DIR)/6_2_detail_route.spef
read_spef $::env(RESULTS_DIR)/6_2_detail_route.spef
read_modes $scene_corners
report_stage 6_2_detail_route

global_route -start_incremental

# port hold cells
# Hold repair on routing estimates stacked up to five hold cells on some
# xbar_out paths, which then missed setup at SS by up to 22 ps on the
# extracted routes, against an output budget that counts from the mean
# clock arrival. Each hold cell on a path to an output port goes again,
# largest delay first, while every scene keeps its margin on that port.
proc hold_cell_delays {port} {
  set slacks {}
  set delays {}
  foreach scene [sta::scenes] {
    set scene_name [$scene name]
    set path [lindex [find_timing_paths -scenes $scene_name -path_delay min -to $port] 0]
    if {![llength $path]} {
      continue
    }
    dict set slacks $scene_name [get_property $path slack]
    set previous {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {[string match hold* $cell] && [get_property $pin direction] eq "output" && [llength $previous]} {
        dict set delays $cell $scene_name [expr {$arrival - $previous}]
      }
      set previous $arrival
    }
  }
  return [list $slacks $delays]
}
set removed_count 0
foreach port [get_ports -quiet $eco_output_ports] {
  set name [get_full_name $port]
  while {1} {
    lassign [hold_cell_delays $port] slacks delays
    set removed 0
    set order [lsort -real -decreasing -index 1 [lmap {cell by_scene} $delays {list $cell [tcl::mathfunc::max {*}[dict values $by_scene]]}]]
    foreach entry $order {
      set cell [lindex $entry 0]
      set fits 1
      dict for {scene_name slack} $slacks {
        if {![dict exists $delays $cell $scene_name] || $slack - [dict get $delays $cell $scene_name] < $eco_port_hold_margin} {
          set fits 0
        }
      }
      if {$fits} {
        remove_buffers [get_cells $cell]
        incr removed_count
        set removed 1
        break
      }
    }
    if {!$removed} {
      break
    }
  }
}
puts "port hold cells: $removed_count removed"

# scan_en's limits
# scan_en is under case analysis in both modes, so the timer takes its
# nets for constant and gives them no slew, and repair leaves them as they
# are, while sign-off holds them to Liberty's limits (top R24: 27 scan-enable
# pins in the capture block at up to 0.34 ns against 0.32 ns at SS). The
# case analysis is lifted in every scene for a repair of the limits, and
# the constraints are then read again.
foreach corner $scene_corners {
  foreach mode [dict keys [mode_files]] {
    set_mode ${mode}_$corner
    unset_case_analysis [get_ports scan_en]
  }
}
repair_design
read_modes $scene_corners

# setup, then hold, on the extracted routes
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $eco_hold_margin
set_dont_use $hold_delay_cells
detailed_placement
check_placement -verbose
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/6_3_eco_drc.rpt -droute_time_limit $route_time_limit -verbose 1

write_db $::env(RESULTS_DIR)/6_3_eco.odb
write_def $::env(RESULTS_DIR)/6_3_eco.def
