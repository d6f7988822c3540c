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
# An endpoint that only asynchronous inputs reach has no arrival in the
# timer, because such inputs carry a set_max_delay and no input delay. It
# passes only if, once its inputs are given a zero input delay here, every
# path to it falls under a set_max_delay. Any other untimed endpoint fails.
set untimed_pins {}
foreach line [split $setup_log \n] {
  if {[regexp {^\s+(\S+/\S+)\s*$} $line -> pin_name]} {
    lappend untimed_pins $pin_name
  } elseif {[regexp {^\[?WARNING|^Warning} $line] && ![regexp {unconstrained endpoint} $line]} {
    lappend failures "check_setup: $line"
  }
}
set asynchronous_pins {}
foreach pin_name $untimed_pins {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    lappend failures "check_setup: unconstrained endpoint $pin_name not found"
    continue
  }
  set starts [get_fanin -to $pin -startpoints_only -flat]
  set asynchronous [expr {[llength $starts] > 0}]
  foreach start $starts {
    if {![get_property $start is_port] || [get_property $start direction] ne "input"} {
      set asynchronous 0
    }
  }
  if {$asynchronous} {
    lappend asynchronous_pins $pin $starts
  } else {
    lappend failures "check_setup: unconstrained endpoint $pin_name"
  }
}
foreach {pin starts} $asynchronous_pins {
  set_input_delay 0 -clock [lindex [all_clocks] 0] $starts
}
foreach {pin starts} $asynchronous_pins {
  sta::redirect_string_begin
  report_checks -from $starts -to $pin -path_delay max -format end
  set bound_log [sta::redirect_string_end]
  if {[regexp {group path delay} $bound_log]} {
    puts "asynchronous input endpoint: [get_full_name $pin] from [lmap start $starts {get_full_name $start}], bounded by set_max_delay"
  } else {
    lappend failures "check_setup: unconstrained endpoint [get_full_name $pin] from an input with no delay and no set_max_delay"
  }
}
if {[llength $asynchronous_pins]} {
  unset_input_delay [concat {*}[lmap {pin starts} $asynchronous_pins {set starts}]]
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
