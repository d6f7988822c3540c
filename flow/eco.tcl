source [file dirname [info script]]/platform.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
set_threads

set ::clock_tree_built 1
read_corners $scene_corners
read_db $::env(RESULTS_DIR)/5_detail_route.odb
define_scenes $scene_corners
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
if {[llength $hold_delay_cells]} {
  unset_dont_use $hold_delay_cells
}

# hold on the extracted routes
# Estimates at global routing left a few hold misses of up to 11 ps that
# only extraction shows. They are mended here, and only the nets that the
# repair touches are routed again.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/5_detail_route.spef
read_spef $::env(RESULTS_DIR)/5_detail_route.spef
read_modes $scene_corners
report_worst_slack -min

global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent -warn_on_max_buffer_count

# port hold cells
# Hold repair on the placement estimates can stack more hold cells on a
# port path than the routed layout needs, which costs setup at SS against
# a budget that the level above counts from its clock port. Each such cell
# goes again, largest first, while every scene keeps the hold margin.
foreach port [get_ports -quiet $port_registers] {
  set name [get_full_name $port]
  while {1} {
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
    set removed 0
    foreach cell [lsort -command {apply {{a b} {upvar delays delays; expr {[tcl::mathfunc::max {*}[dict values [dict get $delays $b]]] > [tcl::mathfunc::max {*}[dict values [dict get $delays $a]]] ? 1 : -1}}}} [dict keys $delays]] {
      set fits 1
      dict for {scene_name slack} $slacks {
        if {![dict exists $delays $cell $scene_name] || $slack - [dict get $delays $cell $scene_name] < $eco_hold_margin} {
          set fits 0
        }
      }
      if {$fits} {
        remove_buffers [get_cells $cell]
        puts [format "port hold cells: %s leaves %s" $cell $name]
        set removed 1
        break
      }
    }
    if {!$removed} {
      break
    }
  }
}
detailed_placement
global_route -end_incremental

file mkdir $::env(REPORTS_DIR)
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1

write_db $::env(RESULTS_DIR)/5_eco.odb
write_def $::env(RESULTS_DIR)/5_eco.def
