source [file dirname [info script]]/platform.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
set_threads

read_cells slow
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
set failures {}

# constraints that match nothing
sta::redirect_string_begin
set sdc_error [catch {read_sdc $::env(SDC_FILE)} message]
set sdc_log [sta::redirect_string_end]
puts $sdc_log
if {$sdc_error} {
  lappend failures "constraints: $message"
}
foreach line [split $sdc_log \n] {
  if {[regexp {not found|does nothing|matches nothing} $line]} {
    lappend failures "constraints: $line"
  }
}
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# unconstrained endpoints and unclocked registers
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set setup_log [sta::redirect_string_end]
puts $setup_log
foreach line [split $setup_log \n] {
  if {[regexp {^\[?WARNING|^Warning} $line]} {
    lappend failures "check_setup: $line"
  }
}
set unconstrained [find_timing_paths -unconstrained -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_min 1e30]
if {[llength $unconstrained] > 0} {
  set first [get_full_name [get_property [lindex $unconstrained 0] endpoint]]
  lappend failures "report_checks -unconstrained: [llength $unconstrained] endpoints, first $first"
}

# macros
set block [ord::get_db_block]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name: status [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro $name: outside the die"
  }
  foreach {other other_box} $macros {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name: overlaps $other"
    }
  }
  lappend macros $name $box
}

# supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "supply: $net grid: $message"
  }
}

foreach failure [lrange $failures 0 49] {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  error "checks: [llength $failures] failures at $::env(STAGE)"
}
puts "checks: $::env(STAGE) clean"
