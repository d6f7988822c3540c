set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/platform.tcl
source $root/flow/$::env(LEVEL)/settings.tcl
set_threads

proc fail {message} {
    puts "FAIL clocks $::env(LEVEL): $message"
    exit 2
}

set database $::env(DATABASE)
if {![file readable $database]} {
    fail "cannot read $database"
}

# design at the slow corner
read_cells slow
if {[file extension $database] eq ".odb"} {
    read_db $database
} else {
    read_def $database
}
# The lane is timed from its pins without the port driver, because the top's arrival at those pins already holds one.
if {$::env(LEVEL) eq "lane"} {
    set ::env(TIMING_VIEWS) 1
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    if {![file readable $::env(SPEF)]} {
        fail "cannot read $::env(SPEF)"
    }
    read_spef $::env(SPEF)
    set parasitics "extracted ($::env(SPEF))"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# The tree is measured without the OCV derates, which belong to the timing checks and would count as skew.
unset_timing_derate

# latest rising arrival at every register, by clock
set skipped [concat $sram_masters sce_lane]
set arrivals {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] in $skipped} {
            continue
        }
        dict lappend arrivals $name [get_property $pin arrival_max_rise]
    }
}

proc spread {times} {
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
    list [llength $times] $low $mean $high [expr {$high - $low}]
}

set rows {}
dict for {name times} $arrivals {
    dict set rows $name [spread $times]
}

# across the hierarchy
# A lane's registers see the top's arrival at the lane pin plus the lane's own insertion, so each lane adds its own range to the top's registers.
if {$::env(LEVEL) eq "top"} {
    set lane_file $::env(LANE_CLOCKS)
    if {![file readable $lane_file]} {
        fail "cannot read the lane's clock figures $lane_file"
    }
    set lane_rows {}
    set handle [open $lane_file]
    gets $handle
    while {[gets $handle line] >= 0} {
        dict set lane_rows [lindex [split $line \t] 0] [lrange [split $line \t] 1 end]
    }
    close $handle
    foreach needed {lane_clk swp_clk} {
        if {![dict exists $lane_rows $needed]} {
            fail "$lane_file has no $needed row"
        }
    }
    set lanes [get_cells -filter "ref_name == sce_lane" *]
    if {[llength $lanes] != 8} {
        fail "the top places [llength $lanes] lanes"
    }

    lassign [dict get $lane_rows swp_clk] count low mean high
    set both [expr {[dict exists $arrivals swp_clk] ? [dict get $arrivals swp_clk] : {}}]
    set total [tcl::mathop::+ {*}$both]
    set registers [llength $both]
    foreach lane $lanes {
        set pin [get_property [get_pins [get_full_name $lane]/swp_clk] arrival_max_rise]
        lappend both [expr {$pin + $low}] [expr {$pin + $high}]
        set total [expr {$total + $count * ($pin + $mean)}]
        incr registers $count
        puts [format "swp_clk at %s/swp_clk: %.1f ps" [get_full_name $lane] $pin]
    }
    lassign [spread $both] - low - high skew
    dict set rows swp_clk_both_levels [list $registers $low [expr {$total / $registers}] $high $skew]

    lassign [dict get $lane_rows lane_clk] count low mean high skew
    foreach lane $lanes {
        set index [string range [get_full_name $lane] end end]
        set pin [get_property [get_pins [get_full_name $lane]/lane_clk] arrival_max_rise]
        dict set rows lane_clk_${index}_both_levels [list $count [expr {$pin + $low}] [expr {$pin + $mean}] [expr {$pin + $high}] $skew]
    }
}

# targets at the slow corner: insertion ceiling, skew and the insertion aimed at, in ps
# The lane_clk tree is aimed at 250 ps so that the taps keep their hold margin without delay cells. Only the ceiling is judged.
set targets [dict create \
    lane {lane_clk {350 80 250}} \
    top {xbar_clk {350 80} swp_clk_both_levels {595 100} lane_clk_*_both_levels {350 80}}]
set report [open $::env(REPORT) w]
puts $report "clock\tregisters\tmin_ps\tmean_ps\tmax_ps\tskew_ps"
puts "clock tree at the slow corner, parasitics $parasitics, no derates"
puts [format "%-22s %9s %8s %8s %8s %8s  %s" clock registers min mean max skew target]
set misses 0
dict for {name row} $rows {
    lassign $row count low mean high skew
    puts $report [join [list $name $count [format %.1f $low] [format %.1f $mean] [format %.1f $high] [format %.1f $skew]] \t]
    set goal ""
    dict for {pattern limits} [dict get $targets $::env(LEVEL)] {
        if {[string match $pattern $name]} {
            lassign $limits ceiling skew_limit aim
            set met [expr {$high <= $ceiling && $skew <= $skew_limit}]
            set goal [format "%s insertion %d, skew %d" [expr {$met ? "PASS" : "MISS"}] $ceiling $skew_limit]
            if {$aim ne ""} {
                append goal [format ", aim %d (%+.0f)" $aim [expr {$high - $aim}]]
            }
            incr misses [expr {!$met}]
        }
    }
    puts [format "%-22s %9d %8.1f %8.1f %8.1f %8.1f  %s" $name $count $low $mean $high $skew $goal]
}
close $report

dict for {pattern limits} [dict get $targets $::env(LEVEL)] {
    if {![llength [dict keys $rows $pattern]]} {
        fail "no register is clocked by $pattern"
    }
}
if {$misses} {
    puts "FAIL clocks $::env(LEVEL): $misses clocks miss their targets"
    exit 1
}
puts "PASS clocks $::env(LEVEL)"
