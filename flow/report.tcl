source [file dirname [info script]]/platform.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
set_threads

# Stages from the clock tree on are timed with propagated clocks, and port
# budgets then count from the tree.
set stage $::env(STAGE)
set ::clock_tree_built [expr {[scan $stage %d] >= 5}]
read_corners $scene_corners
read_db $::env(RESULTS_DIR)/$stage.odb
define_scenes $scene_corners
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set parasitics placement
if {[info exists ::env(PARASITICS)]} {
  set parasitics $::env(PARASITICS)
}
switch $parasitics {
  placement {estimate_parasitics -placement}
  global_route {estimate_parasitics -global_routing}
  extracted {read_spef $::env(RESULTS_DIR)/$stage.spef}
}
# port budgets count from the clock arrival with these parasitics
read_modes $scene_corners

report_units
foreach scene [sta::scenes] {
  set name [$scene name]
  puts "scene $name"
  report_checks -path_delay max -group_path_count 2 -scenes $name -fields {slew cap fanout}
  report_checks -path_delay min -group_path_count 2 -scenes $name
}
if {$::clock_tree_built} {
  foreach scene [sta::scenes] {
    puts "scene [$scene name]"
    report_clock_latency -scenes [$scene name]
    report_clock_skew -scenes [$scene name]
  }
}

# worst and total negative slack of each clock's paths in each scene
proc clock_slack {clock scene delay} {
  set worst ""
  set total 0.0
  foreach path [find_timing_paths -path_group $clock -path_delay $delay -scenes $scene \
                  -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq ""} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  list $worst $total
}

file mkdir $::env(REPORTS_DIR)
set summary [open $::env(REPORTS_DIR)/$stage.slack.tsv w]
puts $summary "scene\tclock\tperiod\tsetup_wns\tsetup_tns\thold_wns\thold_tns"
foreach scene [sta::scenes] {
  set name [$scene name]
  set_mode $name
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    lassign [clock_slack $clock_name $name max] setup_wns setup_tns
    lassign [clock_slack $clock_name $name min] hold_wns hold_tns
    puts $summary [join [list $name $clock_name [get_property $clock period] $setup_wns \
      [format %.1f $setup_tns] $hold_wns [format %.1f $hold_tns]] \t]
  }
}
close $summary

# cells, hold buffers and threshold voltages
# Fill and taps are left out, as sign-off counts the cell area. Hold repair
# names its buffers hold*.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set area 0.0
set hold_cells 0
set hold_area 0.0
set clock_cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    continue
  }
  set name [$master getName]
  if {[string match FILLER* $name] || [string match TAPCELL* $name] || [string match DECAP* $name]} {
    continue
  }
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
  set area [expr {$area + $cell_area}]
  if {[string match hold* [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $cell_area}]
  }
  if {[string match clkbuf* [$inst getName]]} {
    incr clock_cells
  }
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
puts [format "standard cells %d, area %.1f um2" $cells $area]
puts [format "hold buffers %d, area %.1f um2, %.2f%% of cell area" $hold_cells $hold_area [expr {100 * $hold_area / $area}]]
puts [format "clock tree buffers %d" $clock_cells]
puts [format "SLVT cells %d, %.2f%% of cells" $slvt [expr {100.0 * $slvt / $cells}]]
