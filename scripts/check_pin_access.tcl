# Register-file pin access on a routed top database.
# The register file's abstract puts its M4 pins 24 nm from its own M4 supply
# stripes, so a via dropped on such a pin breaks the stripes' wide-metal
# spacing, and a minimum-area pad on it reaches into the stripes. Every
# routed signal pin of a register file must be reached on M4 from the
# channel. The script reads each pin's net wire, counts the pins that carry
# a V3 or V4 (a via with an M4 pad) inside the pin's shape, and the M4 pads
# that reach past the pin into the macro, and fails if either count is not
# zero, if a register file has no routed pin, or if no register file is
# found. Vias higher up that stand over the pin do not count.
source $::env(FLOW_DIR)/platform.tcl

read_db $::env(DATABASE)
set block [ord::get_db_block]
set regfile_master fakeregfile_128x64

# opcodes of the wire decoder
set op_path 0
set op_junction 1
set op_short 2
set op_point 4
set op_point_ext 5
set op_via 6
set op_tech_via 7
set op_rect 8
set op_end 12

proc inside {x y box} {
  lassign $box x1 y1 x2 y2
  return [expr {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2}]
}

set regfiles 0
set routed 0
set unrouted 0
set on_pin_vias 0
set inward_pads 0
set examples {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $regfile_master} {
    continue
  }
  incr regfiles
  set macro [$inst getBBox]
  set macro_box [list [$macro xMin] [$macro yMin] [$macro xMax] [$macro yMax]]
  set inst_routed 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set pin_box [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      incr unrouted
      continue
    }
    incr routed
    incr inst_routed
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set point {}
    set via 0
    set pad 0
    while {1} {
      set op [$decoder next]
      if {$op == $op_end} {
        break
      }
      if {$op == $op_path || $op == $op_junction || $op == $op_short} {
        set layer [[$decoder getLayer] getName]
      } elseif {$op == $op_point || $op == $op_point_ext} {
        set point [$decoder getPoint]
      } elseif {$op == $op_via || $op == $op_tech_via} {
        # only a via with a pad on the pin's layer lands on the pin
        set cut [expr {$op == $op_via ? [$decoder getVia] : [$decoder getTechVia]}]
        set pads [list [[$cut getBottomLayer] getName] [[$cut getTopLayer] getName]]
        if {"M4" in $pads && [llength $point] && [inside {*}[lrange $point 0 1] $pin_box]} {
          set via 1
        }
      } elseif {$op == $op_rect && $layer eq "M4" && [llength $point]} {
        lassign [lrange $point 0 1] x y
        lassign [$decoder getRect] dx1 dy1 dx2 dy2
        # a pad that overlaps the pin's row and reaches into the macro past the pin
        set px1 [expr {$x + $dx1}]
        set px2 [expr {$x + $dx2}]
        set py1 [expr {$y + $dy1}]
        set py2 [expr {$y + $dy2}]
        lassign $pin_box x1 y1 x2 y2
        if {$py2 > $y1 && $py1 < $y2 && $px2 > $x1 && $px1 < $x2} {
          if {($x1 == [$macro xMin] && $px2 > $x2) || ($x2 == [$macro xMax] && $px1 < $x1)} {
            set pad 1
          }
        }
      }
    }
    if {$via} {
      incr on_pin_vias
    }
    if {$pad} {
      incr inward_pads
    }
    if {($via || $pad) && [llength $examples] < 5} {
      lappend examples "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {$inst_routed == 0} {
    error "pin access: [$inst getName] has no routed signal pin"
  }
}
if {$regfiles == 0} {
  error "pin access: no $regfile_master in the database"
}
puts "pin access: $regfiles register files, $routed routed signal pins, $unrouted without wire"
puts "pin access: $on_pin_vias pins reached by a via on the pin, $inward_pads with an M4 pad into the macro"
if {$on_pin_vias > 0 || $inward_pads > 0} {
  error "pin access: register-file pins not reached on M4 from the channel, first: [join $examples {, }]"
}
