# Hooks that read laypnr's own messages, for the layout scripts in flow/.

# route_capacity_verdict MESSAGES OVER_RESERVE
# MESSAGES is what global_route printed (tee -variable). laypnr reports the
# overflow against the layer adjustments as "GRT-9038 Overflow: T tracks on
# E gcell edges, S edges short of tracks", and, where every such edge still
# has free tracks, "GRT-9010 E gcell edges exceed the adjusted capacity by T
# tracks; all have free tracks". OVER_RESERVE is the sum of the tracks over
# the reserve in the congestion report, which has one entry for each gcell
# and direction with the tracks of all its layers added up, so one entry can
# stand for several edges. The proc returns the number of edges short of
# tracks: 0 only where both lines are read, agree on the edge count and give
# OVER_RESERVE tracks. It fails on a route whose summary it can't read.
# Where the last extra iteration ends with no overflow, laypnr prints no
# GRT-9038 line for it and writes no congestion report. The route is then
# clean only if the final congestion table (GRT-0096) totals 0 / 0 / 0.
proc route_capacity_verdict {messages over_reserve} {
  if {$over_reserve == 0 && [regexp {GRT-0096\] Final congestion report:.*?\nTotal\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+) /\s+(\d+) /\s+(\d+)} $messages -> horizontal vertical total]} {
    if {$horizontal == 0 && $vertical == 0 && $total == 0} {
      return 0
    }
  }
  set summaries [regexp -all -inline {GRT-9038\] Overflow: (\d+) tracks on (\d+) gcell edges, (\d+) edges short of tracks} $messages]
  if {![llength $summaries]} {
    if {$over_reserve == 0} {
      return 0
    }
    error "route capacity: $over_reserve edges over the reserve and no GRT-9038 summary"
  }
  lassign [lrange $summaries end-3 end] whole tracks edges short
  if {$short > 0} {
    return $short
  }
  if {$tracks != $over_reserve} {
    error "route capacity: the report gives $over_reserve tracks over the reserve, the summary $tracks"
  }
  if {$edges == 0} {
    return 0
  }
  if {![regexp {GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by \d+ tracks; all have free tracks} $messages -> free_edges]
      || $free_edges != $edges} {
    error "route capacity: $edges edges over the reserve without GRT-9010 for all of them"
  }
  return 0
}

# limits_only_repairs
# By default laypnr's repairs also buffer nets into or over hardened blocks
# and macros against what switching neighbours might do to their edges
# (RSZ-9972), which no limit of the specification asks for. With the noise
# cures off, repairs buffer for the Liberty and SDC limits alone. The
# setting is kept in the database, so later stages keep it.
proc limits_only_repairs {} {
  set_signoff_parts -noise_cures 0
}
