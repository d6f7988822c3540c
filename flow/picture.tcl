source [file dirname [info script]]/platform.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $block_lefs] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/$::env(STAGE).def

# The supply mesh would cover the cells and macros, so this session drops
# it before drawing.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}

set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
# The Qt renderer finds no window size in a headless session and saves
# nothing, so the web renderer draws the picture.
file mkdir [file dirname $::env(PICTURE)]
save_image -web -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE)
if {![file exists $::env(PICTURE)]} {
  error "picture: $::env(PICTURE) was not written"
}
