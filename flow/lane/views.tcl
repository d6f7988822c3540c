source [file dirname [info script]]/../platform.tcl
source [file dirname [info script]]/settings.tcl
set_threads

# One corner per session. With several loaded, each view would carry the
# slow clock-to-output and hide hold misses at the top.
set corner $::env(CORNER)
set ::env(SIGNOFF_ROLE) $corner
read_cells $corner
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb

# The constraints leave the driving cell out under TIMING_VIEWS, because a
# timing model would count its delay into every arc.
set ::env(TIMING_VIEWS) 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
read_spef $::env(RESULTS_DIR)/$::env(STAGE).spef

# The shift-mode model is written from the shift constraints and carries no
# abstract, which comes from the func session at the slow corner.
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set write_abstract [expr {$mode eq "func" && $corner eq "slow"}]

if {$write_abstract} {
  set lef_file $::env(VIEWS_DIR)/sce_lane.lef
  write_abstract_lef -bloat_occupied_layers $lef_file
}

# lane_rst_n gap
# The abstract covers every occupied layer whole. The pin's M5 track, with
# the wide-metal spacing to the cover on each side, and the M6 window above
# it are cut out of that cover, so that the top can reach the pin from M7.
proc cut_rect {rect hole} {
  lassign $rect x1 y1 x2 y2
  lassign $hole hx1 hy1 hx2 hy2
  set pieces {}
  foreach piece [list [list $x1 $y1 $x2 $hy1] [list $x1 $hy2 $x2 $y2] \
                      [list $x1 $hy1 $hx1 $hy2] [list $hx2 $hy1 $x2 $hy2]] {
    lassign $piece a b c d
    if {$c > $a && $d > $b} {
      lappend pieces $piece
    }
  }
  return $pieces
}
proc cut_obstruction {text layer hole} {
  set pattern "(  OBS.*?LAYER $layer ;\\s*)RECT\\s+(\\S+) (\\S+) (\\S+) (\\S+) ;"
  if {![regexp -indices $pattern $text whole head x1 y1 x2 y2]} {
    error "lane_rst_n gap: no $layer obstruction in the abstract"
  }
  set rect [lmap range [list $x1 $y1 $x2 $y2] {string range $text {*}$range}]
  set rects [lmap piece [cut_rect $rect $hole] {format "RECT  %.3f %.3f %.3f %.3f ;" {*}$piece}]
  set start [lindex $head 1]
  return [string replace $text [expr {$start + 1}] [lindex $whole 1] [join $rects "\n     "]]
}
if {$write_abstract} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pin [lindex [[lindex [[$block findBTerm lane_rst_n] getBPins] 0] getBoxes] 0]
  set clearance 0.072
  set pin_hole [list [expr {double([$pin xMin]) / $dbu - $clearance}] [expr {double([$pin yMin]) / $dbu}] \
    [expr {double([$pin xMax]) / $dbu + $clearance}] [expr {double([$pin yMax]) / $dbu}]]
  set window {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M6"} {
      set window [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
    }
  }
  if {![llength $window]} {
    error "lane_rst_n gap: no M6 window in the layout"
  }
  set channel [open $lef_file]
  set text [read $channel]
  close $channel
  set text [cut_obstruction $text M5 $pin_hole]
  set text [cut_obstruction $text M6 $window]
  set channel [open $lef_file w]
  puts -nonewline $channel $text
  close $channel
  puts "lane_rst_n gap: M5 $pin_hole, M6 $window"
}

# pins on the tap edge
# The top puts a port right over each pin on this edge. The sign-off's
# extraction refuses a port whose shape lies wholly inside an instance's pin
# on the same layer (ODB-0420), so the abstract gives each of these pins, and
# the cover on their layers, one database unit less at the lane's edge, and
# the top's port keeps the pin's whole shape. The layout keeps its pins.
if {$write_abstract} {
  set edge [expr {double([[$block getDieArea] yMax]) / $dbu}]
  set unit [expr {1.0 / $dbu}]
  set channel [open $lef_file]
  set lines [split [read $channel] \n]
  close $channel
  set pin_layers {}
  set section none
  set layer {}
  set shrunk 0
  set cut 0
  set out {}
  foreach line $lines {
    if {[regexp {^  PIN (\S+)} $line -> name]} {
      set section [expr {$name in {VDD VSS} ? "supply" : "pin"}]
    } elseif {[regexp {^  OBS} $line]} {
      set section obs
    } elseif {[regexp {^  END} $line]} {
      set section none
    }
    regexp {^\s*LAYER (\S+)} $line -> layer
    if {$section in {pin obs} && [regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(\s*;.*)$} $line -> head x1 y1 x2 y2 tail]
        && abs($y2 - $edge) < $unit / 2} {
      if {$section eq "pin"} {
        dict set pin_layers $layer 1
        incr shrunk
      } elseif {[dict exists $pin_layers $layer]} {
        incr cut
      } else {
        lappend out $line
        continue
      }
      set line [format "%s%s %s %s %.3f%s" $head $x1 $y1 $x2 [expr {$y2 - $unit}] $tail]
    }
    lappend out $line
  }
  if {$shrunk == 0 || $cut == 0} {
    error "tap edge: $shrunk pins and $cut obstructions on the lane's north edge in the abstract"
  }
  set channel [open $lef_file w]
  puts -nonewline $channel [join $out \n]
  close $channel
  puts "tap edge: $shrunk pin shapes and $cut obstructions on [dict keys $pin_layers] one unit short of the edge in the abstract"
}

set model [expr {$mode eq "func" ? "sce_lane_$corner" : "sce_lane_${mode}_$corner"}]
write_timing_model -library_name $model $::env(VIEWS_DIR)/$model.lib
