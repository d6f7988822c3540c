source [file dirname [info script]]/platform.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
set_threads

read_cells slow
read_db $::env(RESULTS_DIR)/1_floorplan.odb

# Until the chains are stitched, SE and SI of every scan flop hang on
# scan_en, which the functional constraints hold low. The flops then load D,
# and no tie cell is spent on two pins of every flop.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port == "NULL"} {
  error "scan swap: no scan_en port"
}
set scan_en [$scan_en_port getNet]

set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set group [$inst getGroup]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  if {$group != "NULL"} {
    $group addInst $flop
  }
  [$flop findITerm SE] connect $scan_en
  [$flop findITerm SI] connect $scan_en
  incr swapped
}
global_connect

set plain [llength [get_cells -quiet -filter {ref_name =~ DFFHQN*}]]
puts "scan swap: $swapped flops swapped, $plain plain flops left"
if {$plain > 0} {
  error "scan swap: $plain flops without a scan twin"
}

write_db $::env(RESULTS_DIR)/2_scan.odb
write_def $::env(RESULTS_DIR)/2_scan.def
