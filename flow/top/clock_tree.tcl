source $::env(FLOW_DIR)/platform.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/measure.tcl
set_threads

read_cells slow
read_db $::env(RESULTS_DIR)/4_scan_place.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]
set lane_latency [lane_clock_latency $::env(LANE_VIEWS)/sce_lane_slow.lib swp_clk]
puts [format "lane swp_clk latency from its model: %.1f ps" $lane_latency]

# clock roots
# Each top clock enters through its test clock mux near the west edge. The
# tree starts at the mux output. The lane_clk ports sit right over their
# lane pins, with no row in between, so they get no tree at this level.
set root_nets {}
foreach port {swp_clk xbar_clk apb_clk} {
  set muxes [lsort -unique [lmap iterm [[[$block findBTerm $port] getNet] getITerms] {[$iterm getInst] getName}]]
  if {[llength $muxes] != 1} {
    error "clock roots: $port feeds {$muxes}, expected one clock mux"
  }
  set mux [$block findInst [lindex $muxes 0]]
  set output [lindex [lmap iterm [$mux getITerms] {
    if {![$iterm isOutputSignal]} continue
    $iterm getNet
  }] 0]
  dict set root_nets $port $output
  puts "clock root $port: [$output getName] from [$mux getName] ([[$mux getMaster] getName])"
}
set swp_root [dict get $root_nets swp_clk]

# sram clock gates
# Every macro clock pin is driven by its own clock gate. The gates come off
# the swp_clk net before the tree, so that the tree builder does not balance
# the macros against the registers, and go onto a branch of their own below.
set sram_branch [odb::dbNet_create $block swp_clk_sram]
set sram_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set drives_macro 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set drives_macro 1
    }
  }
  if {!$drives_macro} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {[[$clock_pin getNet] getId] != [$swp_root getId]} {
    error "sram clock gates: [$inst getName] is clocked from [[$clock_pin getNet] getName]"
  }
  $clock_pin disconnect
  $clock_pin connect $sram_branch
  lappend sram_gates $inst
}
puts "sram clock gates: [llength $sram_gates] moved to [$sram_branch getName]"
if {[llength $sram_gates] != 42} {
  error "sram clock gates: [llength $sram_gates] found, expected 42 (two for each register file, one for each capture buffer)"
}

# main tree
# Clock wires are priced as M5, where the tree is routed. The platform's
# average clock wire is nearly three times as resistive.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [lmap net [dict values $root_nets] {$net getName}] \
  -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew

# sram branch
# The branch starts at the mux output with a buffer of its own and is then
# built as a tree of its own, which leaves the main tree as it stands.
set mux_output [lindex [lmap iterm [$swp_root getITerms] {
  if {![$iterm isOutputSignal]} continue
  set iterm
}] 0]
set branch_buffer [odb::dbInst_create $block [$db findMaster $cts_root_buffer] clkbuf_swp_clk_sram]
[$branch_buffer findITerm A] connect $swp_root
[$branch_buffer findITerm Y] connect $sram_branch
lassign [[$mux_output getInst] getLocation] x y
$branch_buffer setLocation $x $y
$branch_buffer setPlacementStatus PLACED
clock_tree_synthesis -clk_nets [$sram_branch getName] -buf_list $cts_buffers

set_propagated_clock [all_clocks]

# sram clock lead
# The lead of each macro is its clock pins' arrival against the earliest
# register that drives one of its inputs.
proc least_sram_lead {verbose} {
  estimate_parasitics -placement
  set leads {}
  foreach macro [get_cells -filter "ref_name =~ fake*"] {
    set name [get_full_name $macro]
    set clock_pins [get_pins -of_objects $macro -filter "is_clock == 1"]
    set macro_clock [tcl::mathfunc::max {*}[lmap pin $clock_pins {clock_arrival $pin}]]
    set inputs [get_pins -of_objects $macro -filter "direction == input && is_clock == 0"]
    set register_times {}
    foreach driver [get_cells -quiet [get_fanin -to $inputs -startpoints_only -only_cells]] {
      set pin [get_pins -quiet [get_full_name $driver]/CLK]
      if {[llength $pin] == 1 && [regexp {^SDF|^DFF} [get_property $driver ref_name]]} {
        lappend register_times [clock_arrival $pin]
      }
    }
    if {[llength $register_times] == 0} {
      error "sram clock lead: no register drives $name"
    }
    set lead [expr {[tcl::mathfunc::min {*}$register_times] - $macro_clock}]
    lappend leads $lead
    if {$verbose} {
      puts [format "sram clock lead %-60s clock %6.1f registers %6.1f lead %6.1f" \
        $name $macro_clock [tcl::mathfunc::min {*}$register_times] $lead]
    }
  }
  list [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]
}

# While the lanes' models carry no latency of their own, nothing holds the
# registers back, and the branch alone cannot reach the far end of the
# compressor early enough. The main tree is then delayed at its root, one
# buffer at a time, until the lead is met. A lane model with its own tree
# latency holds the registers back by itself and needs none.
set delay_master [$db findMaster $cts_delay_buffer]
set delay_buffers 0
lassign [least_sram_lead 0] worst_lead
while {$worst_lead < $sram_clock_lead + $sram_clock_margin} {
  if {$delay_buffers == 8} {
    error "sram clock lead: [format %.1f $worst_lead] ps after $delay_buffers delay buffers"
  }
  set main_net [odb::dbNet_create $block swp_clk_main_$delay_buffers]
  foreach iterm [$swp_root getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "clkbuf_swp_clk_sram"} {
      $iterm disconnect
      $iterm connect $main_net
    }
  }
  set delay [odb::dbInst_create $block $delay_master clkbuf_swp_clk_delay_$delay_buffers]
  [$delay findITerm A] connect $swp_root
  [$delay findITerm Y] connect $main_net
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  incr delay_buffers
  lassign [least_sram_lead 0] worst_lead
  puts [format "sram clock lead: %.1f ps with %d delay buffers" $worst_lead $delay_buffers]
}

lassign [least_sram_lead 1] worst_lead best_lead
puts [format "sram clock lead: least %.1f ps, most %.1f ps, target %d ps, %d delay buffers" \
  $worst_lead $best_lead $sram_clock_lead $delay_buffers]

# port buffers
# Sign-off wants a buffer at each port that switches, clock ports too. The
# one at a root port goes in after the tree, right beside the pin, so that it
# costs a single cell delay on every sink of the clock alike.
foreach name {swp_clk xbar_clk apb_clk} {
  set pin [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  set units [$block getDbUnitsPerMicron]
  set location [list [expr {double([$pin xMax]) / $units + 1.0}] [expr {double([$pin yMin]) / $units}]]
  insert_buffer -net $name -buffer_cell $cts_root_buffer -location $location \
    -buffer_name clkbuf_port_$name -net_name clknet_port_$name
}

# fast trees
# The buffers and inverters from the clock mux down to the registers, the
# mux and the port buffer keep their sites and take the same cell in the
# faster threshold.
proc tree_cells {net} {
  set cells {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    lappend cells $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend cells {*}[tree_cells [$output getNet]]
      }
    }
  }
  return $cells
}
set fast_tree_gain {}
foreach port $fast_tree_clocks {
  estimate_parasitics -placement
  lassign [arrival_spread [register_clock_pins $port]] count low slow_mean high
  set root_net [dict get $root_nets $port]
  set cells [tree_cells $root_net]
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend cells [$iterm getInst]
    }
  }
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    lappend cells [$iterm getInst]
  }
  set swapped 0
  foreach inst $cells {
    set name [[$inst getMaster] getName]
    if {![regsub {_75t_[A-Z]+$} $name _75t_$fast_tree_vt fast_name]} {
      error "fast trees: [$inst getName] is a $name"
    }
    set master [$db findMaster $fast_name]
    if {$master eq "NULL"} {
      error "fast trees: no $fast_name"
    }
    $inst swapMaster $master
    incr swapped
  }
  estimate_parasitics -placement
  lassign [arrival_spread [register_clock_pins $port]] count low fast_mean high
  dict set fast_tree_gain $port [expr {$slow_mean - $fast_mean}]
  puts [format "fast trees: %s, %d cells in %s, registers %.1f ps, %.1f ps before" \
    $port $swapped $fast_tree_vt $fast_mean $slow_mean]
}

report_clock_tree {swp_clk xbar_clk apb_clk} $lane_latency

# lane scan clocks
# In shift mode each lane takes scan_clk on a pin of its own, through its
# clock mux onto its lane_clk tree. The lane's model marks no clock there,
# so the tree builder finds no sink, and repair would buffer the net as data.
# The eight pins get a branch of their own, kept from repair: a buffer
# between the north and south lane of each column, one between each pair
# of columns, one in the middle and a root at the port. Like the lanes'
# swp_clk pins, the branch is balanced against the top's registers with the
# lane's own insertion behind the pin, which delay buffers at the root add.
set dbu [$block getDbUnitsPerMicron]
set scan_latency [lane_clock_latency $::env(LANE_VIEWS)/sce_lane_slow.lib lane_clk]
set scan_port [$block findBTerm scan_clk]
set scan_net [$scan_port getNet]
$scan_net setDoNotTouch 0
set scan_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sce_lane"} {
    set pin [$inst findITerm scan_clk]
    dict set scan_pins [$inst getName] $pin
  }
}
if {[dict size $scan_pins] != 8} {
  error "lane scan clocks: [dict size $scan_pins] lane pins found"
}
proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc branch_buffer {name master x y input loads} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $net
}
set columns {}
dict for {name pin} $scan_pins {
  lassign [pin_center $pin] x y
  dict lappend columns [expr {round($x)}] $pin
}
set column_xs [lsort -integer [dict keys $columns]]
if {[llength $column_xs] != 4} {
  error "lane scan clocks: lane pins in [llength $column_xs] columns"
}
set spine_middle [expr {round([tcl::mathop::+ {*}[lmap pin [dict values $scan_pins] {lindex [pin_center $pin] 1}]] / 8.0)}]
set root_x [lindex [pin_center [lindex [$scan_port getBPins] 0]] 0]
set root_net [odb::dbNet_create $block clknet_scan_lanes_root]
$root_net setSigType CLOCK
set middle_x [expr {([lindex $column_xs 0] + [lindex $column_xs 3]) / 2}]
set middle_net [branch_buffer clkbuf_scan_lanes_middle $cts_root_buffer $middle_x $spine_middle $root_net {}]
foreach pair {0 1} {
  set left [lindex $column_xs [expr {2 * $pair}]]
  set right [lindex $column_xs [expr {2 * $pair + 1}]]
  set pair_net [branch_buffer clkbuf_scan_lanes_pair_$pair $cts_root_buffer [expr {($left + $right) / 2}] $spine_middle $middle_net {}]
  foreach x [list $left $right] {
    branch_buffer clkbuf_scan_lanes_column_[lsearch $column_xs $x] [lindex $cts_buffers 1] $x $spine_middle $pair_net [dict get $columns $x]
  }
}
set root [odb::dbInst_create $block [$db findMaster $cts_root_buffer] clkbuf_scan_lanes_root]
[$root findITerm A] connect $scan_net
[$root findITerm Y] connect $root_net
$root setLocation [expr {round($root_x + 4 * $dbu)}] $spine_middle
$root setPlacementStatus PLACED

# The branch is timed with scan_clk as a clock, which the functional
# constraints of this session hold at 0.
unset_case_analysis [get_ports scan_clk]
create_clock -name scan_branch -period 10000 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_branch]
proc scan_branch_arrival {} {
  estimate_parasitics -placement
  lassign [arrival_spread [lane_clock_pins scan_clk]] count low mean high
  list $low $mean $high
}
set top_pins {}
foreach clock {swp_clk xbar_clk apb_clk} {
  lappend top_pins {*}[register_clock_pins $clock]
}
lassign [arrival_spread $top_pins] count low top_mean high
set scan_target [expr {$top_mean - $scan_latency}]
set scan_delays 0
lassign [scan_branch_arrival] low mean high
while {$mean < $scan_target - 10} {
  if {$scan_delays == 12} {
    error [format "lane scan clocks: %.1f ps against %.1f ps after %d delay buffers" $mean $scan_target $scan_delays]
  }
  set delay [branch_buffer clkbuf_scan_lanes_delay_$scan_delays $cts_delay_buffer [expr {$root_x + 6 * $dbu}] $spine_middle $root_net {}]
  set middle_input [[$block findInst clkbuf_scan_lanes_middle] findITerm A]
  $middle_input disconnect
  $middle_input connect $delay
  set root_net $delay
  incr scan_delays
  lassign [scan_branch_arrival] low mean high
}
puts [format "lane scan clocks: pins %.1f to %.1f ps, mean %.1f ps, target %.1f ps (top registers %.1f ps less %.1f ps in the lane), %d delay buffers" \
  $low $high $mean $scan_target $top_mean $scan_latency $scan_delays]

# top registers in shift mode
# The branch can only add delay, and where the spine makes it longer than
# the top's own paths the lanes' registers clock after the top's in shift
# mode, so that the block's mean scan_clk arrival lies after the top's own.
# The top's registers take scan_clk through the test input of their clock
# muxes, which nothing else uses, so delay buffers on that input move them
# in shift mode alone, to the count that brings their mean arrival nearest
# the lanes' registers (pin arrival plus the lane's own insertion). The
# stage fails if that leaves them over scan_align_margin apart.
set lane_scan_mean [expr {$mean + $scan_latency}]
set scan_mode_pins {}
set mux_x 0
set mux_y 0
dict for {port root_net} $root_nets {
  set mux {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set mux [$iterm getInst]
    }
  }
  if {$mux eq ""} {
    error "top scan clocks: no mux drives [$root_net getName]"
  }
  set found 0
  foreach iterm [$mux getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getId] == [$scan_net getId]} {
      lappend scan_mode_pins $iterm
      incr found
    }
  }
  if {$found == 0} {
    error "top scan clocks: [$mux getName] takes no scan_clk"
  }
  set mux_x [expr {$mux_x + [[$mux getBBox] xMin]}]
  set mux_y [expr {$mux_y + [[$mux getBBox] yMin]}]
}
set mux_x [expr {$mux_x / [dict size $root_nets]}]
set mux_y [expr {$mux_y / [dict size $root_nets]}]
set fast_tree_pins {}
foreach port $fast_tree_clocks {
  dict set fast_tree_pins $port [register_clock_pins $port]
}
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports {lane_clk_* swp_clk xbar_clk apb_clk}]

# fast trees in shift mode
# A faster tree would also clock its registers earlier in shift mode, apart
# from the other top registers on the scan chains and at the ports. Its mux
# takes scan_clk through delay buffers of its own, to the count that comes
# nearest to the time that the tree gained, so that shift mode stays as
# with the slower tree.
foreach port $fast_tree_clocks {
  set mux {}
  foreach iterm [[dict get $root_nets $port] getITerms] {
    if {[$iterm isOutputSignal]} {
      set mux [$iterm getInst]
    }
  }
  set mux_pins {}
  foreach iterm $scan_mode_pins {
    if {[[$iterm getInst] getId] == [$mux getId]} {
      lappend mux_pins $iterm
    }
  }
  set pins [dict get $fast_tree_pins $port]
  set gain [dict get $fast_tree_gain $port]
  estimate_parasitics -placement
  lassign [arrival_spread $pins] count low start high
  set target [expr {$start + $gain}]
  set chain [list $scan_net]
  set tree_mean $start
  while {$tree_mean < $target} {
    if {[llength $chain] > $scan_delay_limit} {
      error [format "fast trees: %s registers %.1f ps in shift mode against %.1f ps" $port $tree_mean $target]
    }
    set before $tree_mean
    set n [expr {[llength $chain] - 1}]
    lappend chain [branch_buffer clkbuf_scan_fast_${port}_$n $cts_delay_buffer \
      [expr {[[$mux getBBox] xMin] + ($n % 4) * $dbu}] [[$mux getBBox] yMin] [lindex $chain end] $mux_pins]
    estimate_parasitics -placement
    lassign [arrival_spread $pins] count low tree_mean high
    if {$tree_mean - $target > $target - $before} {
      set last [$block findInst clkbuf_scan_fast_${port}_$n]
      foreach load $mux_pins {
        $load disconnect
        $load connect [lindex $chain end-1]
      }
      set last_net [lindex $chain end]
      odb::dbInst_destroy $last
      odb::dbNet_destroy $last_net
      set chain [lrange $chain 0 end-1]
      estimate_parasitics -placement
      lassign [arrival_spread $pins] count low tree_mean high
      break
    }
  }
  # the chain's first buffer now stands for the mux pins
  if {[llength $chain] > 1} {
    set first [$block findInst clkbuf_scan_fast_${port}_0]
    set scan_mode_pins [lmap iterm $scan_mode_pins {expr {$iterm in $mux_pins ? [continue] : $iterm}}]
    lappend scan_mode_pins [$first findITerm A]
  }
  puts [format "fast trees: %s registers %.1f ps in shift mode, %.1f ps before, %.1f ps gained, %d delay buffers" \
    $port $tree_mean $start $gain [expr {[llength $chain] - 1}]]
}
proc top_scan_arrival {} {
  estimate_parasitics -placement
  lassign [arrival_spread [register_clock_pins scan_branch]] count low mean high
  if {$count == 0} {
    error "top scan clocks: no top register on scan_clk in shift mode"
  }
  return $mean
}
set top_scan_delays 0
set top_scan_mean [top_scan_arrival]
set top_scan_start $top_scan_mean
set top_scan_nets [list $scan_net]
while {$top_scan_mean < $lane_scan_mean} {
  if {$top_scan_delays == 12} {
    error [format "top scan clocks: %.1f ps against %.1f ps after %d delay buffers" $top_scan_mean $lane_scan_mean $top_scan_delays]
  }
  set before $top_scan_mean
  lappend top_scan_nets [branch_buffer clkbuf_scan_top_delay_$top_scan_delays $cts_delay_buffer \
    [expr {$mux_x + ($top_scan_delays % 4) * $dbu}] $mux_y [lindex $top_scan_nets end] $scan_mode_pins]
  incr top_scan_delays
  set top_scan_mean [top_scan_arrival]
  # The last buffer stays only where it ends nearer the lanes than the
  # count before it.
  if {$top_scan_mean - $lane_scan_mean > $lane_scan_mean - $before} {
    incr top_scan_delays -1
    set last [$block findInst clkbuf_scan_top_delay_$top_scan_delays]
    set previous [lindex $top_scan_nets end-1]
    foreach load $scan_mode_pins {
      $load disconnect
      $load connect $previous
    }
    set last_net [lindex $top_scan_nets end]
    odb::dbInst_destroy $last
    odb::dbNet_destroy $last_net
    set top_scan_nets [lrange $top_scan_nets 0 end-1]
    set top_scan_mean [top_scan_arrival]
    break
  }
}
if {abs($top_scan_mean - $lane_scan_mean) > $scan_align_margin} {
  error [format "top scan clocks: top registers %.1f ps against the lanes' %.1f ps, over %d ps apart" \
    $top_scan_mean $lane_scan_mean $scan_align_margin]
}
puts [format "top scan clocks: top registers %.1f ps, %.1f ps before, lanes' registers %.1f ps, %d delay buffers" \
  $top_scan_mean $top_scan_start $lane_scan_mean $top_scan_delays]
foreach inst [$block getInsts] {
  if {[string match clkbuf_scan_* [$inst getName]]} {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
}

detailed_placement
check_placement -verbose

write_db $::env(RESULTS_DIR)/5_1_clock_tree.odb
write_def $::env(RESULTS_DIR)/5_1_clock_tree.def
