set design sce_top
set block_lefs [concat [sram_lefs] [list $::env(LANE_VIEWS)/sce_lane.lef]]
proc block_libs {corner} {
  concat [sram_libs] [list $::env(LANE_VIEWS)/sce_lane_$corner.lib]
}

# global placement
# Top cells fill about a quarter of the free rows, most of them in the spine
# and the macro channels, so the density is kept near the spine's own.
set place_density 0.55

# resizing
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
