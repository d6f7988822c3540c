set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {R L SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

set corner_tag [dict create slow SS fast FF typical TT]

proc cell_libs {corner} {
  global lib_dir corner_tag
  set tag [dict get $corner_tag $corner]
  set files {}
  foreach vt {RVT LVT SLVT} {
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    foreach group {AO OA SIMPLE} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
    }
  }
  return $files
}

# the SRAMs have typical views only
set sram_masters {fakeregfile_128x64 fakeram_256x128}
proc sram_lefs {} {
  global platform_dir sram_masters
  lmap master $sram_masters {string cat $platform_dir/lef/$master.lef}
}
proc sram_libs {} {
  global lib_dir sram_masters
  lmap master $sram_masters {string cat $lib_dir/$master.lib}
}

# blocks and macros come from the level's settings
proc read_cells {corner} {
  global tech_lef cell_lefs block_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $block_lefs] {
    read_lef $lef
  }
  foreach lib [concat [cell_libs $corner] [block_libs $corner]] {
    read_liberty $lib
  }
}

proc set_threads {} {
  set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]
}
