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

# modes and corners
# Each mode's constraints are read once for every corner, as a mode of their
# own, so that every scene is timed as sign-off times it in a session of its
# own. The mode is named by the constraint file (sce_lane.shift.sdc is shift).
set scene_corners {slow typical fast}

proc mode_files {} {
  set files {}
  foreach file $::env(SDC_FILES) {
    dict set files [lindex [split [file tail $file] .] end-1] $file
  }
  return $files
}

proc read_corners {corners} {
  global tech_lef cell_lefs block_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $block_lefs] {
    read_lef $lef
  }
  set done {}
  foreach corner $corners {
    foreach lib [concat [cell_libs $corner] [block_libs $corner]] {
      if {$lib ni $done} {
        read_liberty $lib
        lappend done $lib
      }
    }
  }
}

# A mean clock arrival taken while several scenes are loaded must name its
# scene, so the constraints find it in SDC_SCENE. The arrival is read when
# the constraints are, so a stage reads them again once its parasitics are
# set.
proc read_modes {corners} {
  foreach corner $corners {
    set ::env(SIGNOFF_ROLE) $corner
    dict for {mode file} [mode_files] {
      set ::env(SDC_SCENE) ${mode}_$corner
      read_sdc -mode ${mode}_$corner $file
    }
  }
  unset ::env(SDC_SCENE)
  set_mode [lindex [dict keys [mode_files]] 0]_[lindex $corners 0]
}

# The scenes are made before any constraints are read. Until then the timer
# has one scene with the last corner read, and a mean clock arrival taken
# from the constraints would come from that corner.
proc define_scenes {corners} {
  foreach corner $corners {
    foreach mode [dict keys [mode_files]] {
      set_mode ${mode}_$corner
      define_scene ${mode}_$corner -mode ${mode}_$corner \
        -liberty [concat [cell_libs $corner] [block_libs $corner]]
    }
  }
  read_modes $corners
}


# stage defaults, which a level's settings may override
set port_buffer BUFx2_ASAP7_75t_R
set port_registers {}
set clock_port_names {}
set clock_root_ports {}
set cts_buffers {BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
set cts_root_buffer BUFx16f_ASAP7_75t_R
set cts_cluster_size 32
set cts_max_slew 60
set cts_max_skew 40
set setup_margin 0
set hold_margin 10
set hold_buffer_percent 20
set hold_delay_cells {}
set signal_layers M2-M6
set clock_layers M4-M6
set route_layer_adjustments {M2-M6 0.25}
set eco_hold_margin 5
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
