set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/platform.tcl

proc input {name} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        puts "FAIL flat: $name is not set or not readable"
        exit 2
    }
    return $::env($name)
}

set mode $::env(MODE)
set corner $::env(CORNER)
set sdc [input SDC_FILE]
set lane_netlist [input LANE_NETLIST]
set top_netlist [input TOP_NETLIST]
set lane_spef [input LANE_SPEF]
set top_spef [input TOP_SPEF]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set ideal [expr {[info exists ::env(IDEAL_CLOCKS)] && $::env(IDEAL_CLOCKS)}]

# netlists
foreach lib [concat [cell_libs $corner] [sram_libs]] {
    read_liberty $lib
}
read_verilog $lane_netlist
read_verilog $top_netlist
if {[info commands ::ord::get_db] ne ""} {
    link_design -hier sce_top
} else {
    link_design sce_top
}
set lanes [get_cells -filter "ref_name == sce_lane" u_lane_*]
if {[llength $lanes] != 8} {
    puts "FAIL flat: the top links [llength $lanes] lanes"
    exit 2
}

# parasitics
read_spef $top_spef
foreach lane $lanes {
    read_spef -path [get_full_name $lane] $lane_spef
}

# top constraints
# The top's bounds to the lane pins are dropped here with a warning, because a lane pin is no endpoint once the levels are joined. The end-to-end bounds further down take their place.
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built [expr {!$ideal}]
read_sdc $sdc
if {!$ideal} {
    set_propagated_clock [all_clocks]
}

# lane constraints under every instance
# The lane's common file is read again inside each lane, with its port names turned into the lane's pins. Its exceptions on inner cells apply as written, and the ones on its ports are dropped like the top's.
set lane_sdc [file join [file dirname $sdc] sce_lane.common.sdc]
rename get_ports top_get_ports
foreach lane $lanes {
    set ::lane_name [get_full_name $lane]
    proc get_ports {args} {
        set names [lmap name [lindex $args end] {string cat $::lane_name / $name}]
        current_instance
        set pins [get_pins {*}[lrange $args 0 end-1] $names]
        current_instance $::lane_name
        return $pins
    }
    current_instance $::lane_name
    source $lane_sdc
    current_instance
}
rename get_ports {}
rename top_get_ports get_ports

# boundary bounds
# Configuration into a lane: 950 ps of the top and 300 ps of the lane, from the requester to the first lane register.
set link_pins [get_pins {u_lane_*/cfg_req u_lane_*/cfg_write u_lane_*/cfg_addr* u_lane_*/cfg_wdata*}]
set_max_delay 1250 -ignore_clock_latency -through $link_pins
set_false_path -hold -through $link_pins

# Lane resets: 850 ps to the lane pins and 300 ps from there to the lane's reset synchronizers.
set reset_pins [get_pins {u_lane_*/lane_rst_n u_lane_*/swp_rst_n}]
set_max_delay 1150 -ignore_clock_latency -through $reset_pins
set_false_path -hold -through $reset_pins

# Taps and strobes in shift mode: the lane's shift constraints take them as
# asynchronous, since every register that they reach is a scan flop whose D
# pin scan_en = 1 deselects, or a clock gate that it holds open (design
# review R30). Those port exceptions are dropped with the lane's others, so
# the hold half is given here end to end; setup keeps the top's budget.
if {$mode eq "shift"} {
    set_false_path -hold -from [get_ports {tap_* strobe_*}]
}

# slack per clock
set summary [open [file join $report_dir flat_${mode}_$corner.tsv] w]
puts $summary "clock\tsetup_wns\tsetup_tns\tsetup_failing\thold_wns\thold_tns\thold_failing"
set failing_file [open [file join $report_dir flat_${mode}_$corner.failing] w]
set failed 0
set groups [concat [lmap clock [all_clocks] {get_name $clock}] {{path delay} asynchronous}]
puts "flat timing, $mode mode, $corner corner, [expr {$ideal ? {ideal} : {propagated}}] clocks"
puts "parasitics: top $top_spef, lanes $lane_spef"
puts [format "%-12s %10s %10s %6s %10s %10s %6s" group setup_wns setup_tns fail hold_wns hold_tns fail]
foreach group $groups {
    set row [list $group]
    foreach delay {max min} {
        set worst ""
        set total 0.0
        set failing 0
        foreach path [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1000000 \
                          -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack] {
            set slack [get_property $path slack]
            if {$worst eq ""} {
                set worst $slack
            }
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr failing
                puts $failing_file [format "%s\t%s\t%.1f\t%s" $group $delay $slack [get_full_name [get_property $path endpoint]]]
            }
        }
        if {$worst eq "" && $delay eq "max" && $group ni {{path delay} asynchronous}} {
            puts "FAIL flat: no path is timed on $group"
            exit 2
        } elseif {$worst eq ""} {
            lappend row - 0.0 0
        } else {
            lappend row [format %.1f $worst] [format %.1f $total] $failing
            if {$failing} {
                set failed 1
            }
        }
    }
    puts $summary [join $row \t]
    puts [format "%-12s %10s %10s %6s %10s %10s %6s" {*}$row]
}
close $summary
close $failing_file

# worst path of every group, then the worst across the lane boundary
set paths_file [file join $report_dir flat_${mode}_$corner.paths]
report_checks -path_delay max -group_path_count 1 -digits 1 > $paths_file
report_checks -path_delay min -group_path_count 1 -digits 1 >> $paths_file
set boundary [get_pins -of_objects $lanes]
report_checks -through $boundary -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $paths_file
report_checks -through $boundary -path_delay min -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $paths_file
foreach delay {max min} {
    set worst [lindex [find_timing_paths -through $boundary -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
    if {$worst eq ""} {
        puts "FAIL flat: no timed path crosses a lane boundary ($delay)"
        exit 2
    }
    puts [format "boundary %s: %.1f ps from %s to %s" [expr {$delay eq "max" ? "setup" : "hold"}] \
              [get_property $worst slack] [get_full_name [get_property $worst startpoint]] \
              [get_full_name [get_property $worst endpoint]]]
}

if {$failed} {
    puts "FAIL flat $mode $corner: negative slack, see $report_dir"
    exit 1
}
puts "PASS flat $mode $corner"
