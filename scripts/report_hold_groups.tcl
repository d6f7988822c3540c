# Hold cells of a routed top by the endpoint group that they pad: each
# chain of cells named hold<N> is followed to its first other loads, and
# the chain counts once, under the first of those loads in name order.
read_db $::env(ODB)
set block [ord::get_db_block]

proc loads_of {inst} {
  set loads {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend loads [$load getInst] [[$load getMTerm] getName]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend loads PORT [$bterm getName]
    }
  }
  return $loads
}

proc group_of {load pin} {
  if {$load eq "PORT"} {
    return "port [regsub {\[.*} $pin {}]"
  }
  set name [$load getName]
  set master [[$load getMaster] getName]
  if {[string match sce_lane* $master]} {
    return "lane pin [regsub {\[.*} $pin {}]"
  }
  if {[string match fake* $master]} {
    return "SRAM pin [regsub {\[.*} $pin {}]"
  }
  if {[string match output* $name]} {
    return "output port buffers"
  }
  if {[string match input* $name]} {
    return "input port buffers"
  }
  if {[regexp {^_[0-9]+_$} $name]} {
    return "unnamed logic"
  }
  return [join [lrange [split $name .] 0 1] .]
}

# chains
set groups [dict create]
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  set todo [list $inst]
  set ends {}
  for {set step 0} {[llength $todo] && $step < 200} {incr step} {
    set current [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach {load pin} [loads_of $current] {
      if {$load ne "PORT" && [string match hold* [$load getName]]} {
        lappend todo $load
      } else {
        lappend ends [group_of $load $pin]
      }
    }
  }
  if {![llength $ends]} {
    error "hold groups: [$inst getName] reaches no load"
  }
  dict incr groups [lindex [lsort $ends] 0]
}

# report
set total 0
set rows {}
dict for {group count} $groups {
  incr total $count
  lappend rows [list $group $count]
}
puts "hold cells: $total"
foreach row [lsort -integer -decreasing -index 1 $rows] {
  puts [format "%6d  %s" [lindex $row 1] [lindex $row 0]]
}
