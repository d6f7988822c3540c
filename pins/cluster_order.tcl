# sized for the widest accepted lane (six watchpoints)
set cluster_max_watchpoints 6
set cluster_tap_bits 1536

# slots take 2 of every 5 tracks on M3 and M5
set cluster_slot_layers {M3 M5}
set cluster_slot_pitch {M3 0.036 M5 0.048}
set cluster_slot_offset {M3 0.009 M5 0.012}
set cluster_slot_share 0.4

# West-to-east order on the lane's long edge, which the top follows port by
# port. Taps run in word order, tap[0] at the west end. Clock, reset, strobe and
# hits sit between words 11 and 12, so the strobe register and the clock
# root are central to the 24 shadow words they serve.
proc cluster_pin_names {watchpoints} {
  global cluster_tap_bits
  set half [expr {$cluster_tap_bits / 2}]
  set names {}
  for {set bit 0} {$bit < $half} {incr bit} {
    lappend names "tap\[$bit\]"
  }
  lappend names lane_clk lane_rst_n strobe
  for {set w 0} {$w < $watchpoints} {incr w} {
    lappend names "wp_hit\[$w\]"
  }
  for {set bit $half} {$bit < $cluster_tap_bits} {incr bit} {
    lappend names "tap\[$bit\]"
  }
  return $names
}

# top-level name of a lane pin for cluster n
proc cluster_port_name {pin n} {
  if {[regexp {^(\w+)\[(\d+)\]$} $pin -> base index]} {
    return "${base}_${n}\[$index\]"
  }
  return "${pin}_${n}"
}

# slots between x_low and x_high, sorted west to east, as {x layer}
proc cluster_slots {x_low x_high} {
  global cluster_slot_layers cluster_slot_pitch cluster_slot_offset cluster_slot_share
  set slots {}
  foreach layer $cluster_slot_layers {
    set pitch [dict get $cluster_slot_pitch $layer]
    set offset [dict get $cluster_slot_offset $layer]
    set first [expr {int(ceil(($x_low - $offset) / $pitch))}]
    set last [expr {int(floor(($x_high - $offset) / $pitch))}]
    set step [expr {1.0 / $cluster_slot_share}]
    for {set j 0} {1} {incr j} {
      set track [expr {$first + int(ceil($j * $step))}]
      if {$track > $last} {
        break
      }
      lappend slots [list [format %.3f [expr {$offset + $track * $pitch}]] $layer]
    }
  }
  return [lsort -real -index 0 $slots]
}

# spread count pins evenly over the slots
proc cluster_pick_slots {slots count} {
  set available [llength $slots]
  if {$available < $count} {
    error "cluster pins: $count pins for $available slots"
  }
  set picked {}
  for {set i 0} {$i < $count} {incr i} {
    lappend picked [lindex $slots [expr {int(floor(($i + 0.5) * $available / $count))}]]
  }
  return $picked
}
