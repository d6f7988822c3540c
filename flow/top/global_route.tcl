source $::env(FLOW_DIR)/platform.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/measure.tcl
source $::env(LAYOUT_HOOKS)
set_threads

read_corners $scene_corners
read_db $::env(RESULTS_DIR)/5_2_repair.odb
set ::clock_tree_built 1
define_scenes $scene_corners
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# Detailed routing starts only from a global route in which no gcell edge
# is short of tracks. An edge may end one track or so over the reserve
# that the layer adjustments keep back, while tracks stay free on it; the
# router says so, and such edges are listed here. The router's summary is
# read by a hook of the tool folder. A route with
# an edge short of tracks, or whose summary can't be read, is kept beside
# the stage for a look and fails it.
tee -variable route_messages [list global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/6_1_congestion.rpt -verbose]
# No report is written where the route ends with nothing over the reserve,
# which the router's final summary must then show.
set over_reserve 0
set report $::env(REPORTS_DIR)/6_1_congestion.rpt
if {[file exists $report]} {
  set channel [open $report]
  set sources {}
  foreach line [split [read $channel] \n] {
    regexp {^\s*srcs:(.*)$} $line -> sources
    if {[regexp {congestion:(\d+)} $line -> excess]} {
      incr over_reserve $excess
      puts "global route: $excess tracks over the reserve on {$sources}"
    }
  }
  close $channel
} else {
  puts "global route: no congestion report"
}
set short [route_capacity_verdict $route_messages $over_reserve]
if {$short > 0} {
  write_db $::env(RESULTS_DIR)/6_1_global_route_overflow.odb
  error "global route: $short gcell edges short of tracks"
}
puts "global route: $over_reserve tracks over the reserve, each edge with free tracks, and none short of tracks"

# repair on routed estimates
# Repairs buffer for the limits alone, not for nets over the macros and
# lanes (a hook of the tool folder). On top R21 this stage's repair put
# 8,016 buffers into 7,519 nets, 7,110 of them nets into or over blocks,
# and most of the slew buffers in the register files' pair channels came
# from it (1,012 and 556, against 22 and 15 before the stage).
limits_only_repairs
estimate_parasitics -global_routing
read_modes $scene_corners
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $route_hold_margin
set_dont_use $hold_delay_cells
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_1_congestion_repair.rpt

# antennas
# The kit's technology LEF carries no antenna rules and no diode cell, so
# the check must find nothing here.
set antenna_violations [check_antennas -report_file $::env(REPORTS_DIR)/6_1_antenna.rpt]
if {$antenna_violations > 0} {
  error "antennas: $antenna_violations violations and no diode cell in the kit"
}

estimate_parasitics -global_routing
report_stage 6_1_global_route

write_db $::env(RESULTS_DIR)/6_1_global_route.odb
write_def $::env(RESULTS_DIR)/6_1_global_route.def
write_guides $::env(RESULTS_DIR)/6_1_global_route.guide
