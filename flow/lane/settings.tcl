set design sce_lane

# outline
# Frozen from the six-watchpoint netlist (18,468 cells, 5,538 flops). At
# scan-flop size its cells take 3,628 um2, and with 1% for taps at 54% they
# need 6,786 um2 of core inside a 0.54 um margin. The height is set by the
# top, whose two lane rows and spine must be as tall as the two capture
# buffers stacked (168 um): 74.52 um, 69 steps of 1.08 um. The width that
# gives the core at that height is 93.48 um, rounded up to 93.744 um (217
# steps of 0.432 um). The core is 6,805 um2 and the lane 6,986 um2.
set lane_width 93.744
set lane_height 74.520

# The top wires lane_rst_n to its APB block as well, over the lane on M7.
# The pin stays on M5 and runs this far into the lane, and M6 is kept free
# in a window this wide and deep above it (um).
set reset_pin_depth 1.0
set reset_window {3.0 1.2}

# Registers that drive these outputs are placed at their pins.
set port_registers {wp_hit[*]}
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
