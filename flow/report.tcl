source [file dirname [info script]]/platform.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
set_threads

read_cells slow
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
estimate_parasitics -placement

report_units
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout input_pins}
report_checks -path_delay min -group_path_count 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1

# worst and total negative slack of each clock's own paths
proc clock_slack {clock delay} {
  set worst ""
  set total 0.0
  foreach path [find_timing_paths -path_group $clock -path_delay $delay \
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

set summary [open $::env(REPORTS_DIR)/$::env(STAGE).slack.tsv w]
puts $summary "clock\tperiod\tsetup_wns\tsetup_tns\thold_wns"
foreach clock [get_clocks *] {
  set name [get_name $clock]
  lassign [clock_slack $name max] setup_wns setup_tns
  lassign [clock_slack $name min] hold_wns
  puts $summary [join [list $name [get_property $clock period] $setup_wns [format %.1f $setup_tns] $hold_wns] \t]
}
close $summary

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts "standard cells $cells, area [format %.1f $area] um2"
