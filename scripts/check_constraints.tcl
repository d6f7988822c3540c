set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/platform.tcl
source $root/flow/$::env(LEVEL)/settings.tcl
set_threads

# The top reads the lanes' timing model of the mode it checks, because the
# func model has no arcs on scan_clk. The mode is named by the constraint file.
set constraint_mode [lindex [split [file tail $::env(SDC_FILE)] .] end-1]
if {$::env(LEVEL) eq "top" && $constraint_mode ne "func"} {
  proc block_libs {corner} {
    global constraint_mode
    concat [sram_libs] [list $::env(LANE_VIEWS)/sce_lane_${constraint_mode}_$corner.lib]
  }
}

set ::env(SIGNOFF_ROLE) slow
set ::clock_tree_built 1
read_cells slow
read_db $::env(DATABASE)
source $platform_dir/setRC.tcl
read_spef $::env(SPEF)

puts "constraints: reading $::env(SDC_FILE)"
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
puts "constraints: read"

# unconstrained endpoints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set setup_log [sta::redirect_string_end]
puts -nonewline $setup_log
set untimed [lmap line [split $setup_log \n] {expr {[regexp {^\s+(\S+)\s*$} $line -> name] ? $name : [continue]}}]
sta::redirect_string_begin
check_setup -verbose -no_input_delay
set open_inputs [lmap line [split [sta::redirect_string_end] \n] {expr {[regexp {^\s+(\S+)\s*$} $line -> name] ? $name : [continue]}}]

# An endpoint that only inputs without an input delay reach has no arrival,
# because such inputs carry a set_max_delay alone. It counts as bounded if,
# once those inputs are given a zero input delay, every path to it is a
# set_max_delay path. An input port that reaches nothing is only listed.
set bounded_inputs {}
set candidates {}
set unread_inputs {}
foreach name $untimed {
  set port [get_ports -quiet $name]
  if {$port ne "" && [get_property $port direction] eq "input"
      && [lmap load [get_fanout -from $port -flat] {get_full_name $load}] eq [list $name]} {
    lappend unread_inputs $name
    puts "constraints: unread input $name"
    continue
  }
  set pin [get_pins -quiet $name]
  set starts [expr {$pin eq "" ? {} : [get_fanin -to $pin -startpoints_only -flat]}]
  set names [lmap start $starts {get_full_name $start}]
  if {![llength $starts] || [llength [lmap start $names {expr {$start in $open_inputs ? $start : [continue]}}]] != [llength $starts]} {
    puts "constraints: unconstrained endpoint $name"
    continue
  }
  lappend candidates $name $pin $starts
  lappend bounded_inputs {*}$names
}
if {[llength $candidates]} {
  set clock [lindex [all_clocks] 0]
  set inputs [get_ports [lsort -unique $bounded_inputs]]
  set_input_delay 0 -clock $clock $inputs
  foreach {name pin starts} $candidates {
    sta::redirect_string_begin
    report_checks -from $starts -to $pin -path_delay max -format end
    set bound_log [sta::redirect_string_end]
    set groups [lsort -unique [lmap {line group} [regexp -all -inline -line {group (.+)$} $bound_log] {set group}]]
    set ports [join [lmap start $starts {get_full_name $start}] ,]
    if {$groups eq {{path delay}}} {
      puts "constraints: bounded endpoint $name from $ports"
    } else {
      puts "constraints: unconstrained endpoint $name from $ports"
    }
  }
  unset_input_delay -clock $clock $inputs
}

puts "constraints: done"
