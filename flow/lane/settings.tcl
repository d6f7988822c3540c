set design sce_lane
set block_lefs {}
proc block_libs {corner} {
  return {}
}

# global placement
# 54% of the core plus taps and the pin band leaves the placer room at 0.62
set place_density 0.62

# resizing
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
