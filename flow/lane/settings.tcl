set design sce_lane

# outline
# Frozen from the six-watchpoint netlist (18,468 cells, 5,538 flops). At
# scan-flop size its cells take 3,628 um2, and with 1% for taps at 54% they
# need 6,786 um2 of core inside a 0.54 um margin. The height is the least
# multiple of 1.08 um at which a lane as wide as a 3:1 top allows holds that
# core: at 72.36 um the top would allow 99.09 um of width, at 71.28 um it
# allows 97.47 um and only 6,766 um2. The width that gives the core at that
# height is 96.28 um, rounded up to 96.336 um (223 steps of 0.432 um), above
# the 80.5 um that the cluster pins need. The core is 6,790 um2.
set lane_width 96.336
set lane_height 72.360
set block_lefs {}
proc block_libs {corner} {
  return {}
}

# global placement
# 54% of the core plus taps and the pin band leaves the placer room at 0.62
set place_density 0.62

# resizing
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
set port_buffer BUFx2_ASAP7_75t_R
set clock_port_names {lane_clk swp_clk scan_clk}

# clock tree
# Leaves of up to 64 sinks at 75 ps let each shadow word's gate drive its 64
# flops through one buffer, which keeps lane_clk near 250 ps at the slow
# corner and the tap hold met without delay cells.
set clock_root_ports {lane_clk}
set cts_buffers {BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
set cts_root_buffer BUFx16f_ASAP7_75t_R
set cts_cluster_size 64
set cts_max_slew 75
set cts_max_skew 40

# repair after the tree
# Hold repair may use the delay cells that resizing is kept from.
set setup_margin 0
set hold_margin 5
set hold_buffer_percent 12
set hold_delay_cells {HB*_ASAP7_75t_R}

# routing
# The first global route of the lane overflowed the 25% adjustment on the
# horizontal layers only (M4 463, M2 186 and M6 173 gcell edges, against 14
# on M3 and 6 on M5), under the tap pins where each tap meets its buffer
# and seven loads. Every such edge still had free tracks, so the horizontal
# layers keep less in reserve.
set route_layer_adjustments {M2 0.15 M3 0.25 M4 0.15 M5 0.25 M6 0.15}

set eco_hold_margin 5
