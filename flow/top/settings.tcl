set design sce_top
set block_lefs [concat [sram_lefs] [list $::env(LANE_VIEWS)/sce_lane.lef]]
proc block_libs {corner} {
  concat [sram_libs] [list $::env(LANE_VIEWS)/sce_lane_$corner.lib]
}

# global placement
# Top cells fill about a quarter of the free rows, most of them in the spine
# and the macro channels, so the density is kept near the spine's own.
set place_density 0.55

# floorplan
# The pin channels between facing macro columns and the east channel, which
# takes the capture buffers' pins and the east ports, keep just over the
# floorplan's 5 um. The first channel, through which every wire between the
# spine and the macros turns, takes the rest of the compressor's width
# (5.488 um). With the core M5 stripes every 5.4 um from 4.8 um, one pair
# lands in every channel at least 1.5 um from the macro pins (377.4, 399.0,
# 420.6 and 453.0 um).
set pair_channel_width 5.016
set east_channel_width 5.016

# The core grid's M6 stripe pairs (um), which the port placement keeps
# clear of at the west and east edges.
set core_m6_width 0.288
set core_m6_spacing 0.096
set core_m6_pitch 10.8
set core_m6_offset 0.513

# resizing
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
set port_buffer BUFx2_ASAP7_75t_R
set clock_port_names {swp_clk xbar_clk apb_clk scan_clk}

# clock tree
set cts_buffers {BUFx16f_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4f_ASAP7_75t_R}
set cts_root_buffer BUFx16f_ASAP7_75t_R
set cts_max_skew 50
# The xbar_clk tree, its clock mux and its port buffer are swapped to SLVT
# once built. In RVT the mux took 64 ps and six buffer levels the rest of
# 386 ps at SS, against the plan's 350 ps (top R17).
set fast_tree_clocks {xbar_clk}
set fast_tree_vt SL

# The SRAM clock gates hang on a branch of their own, built from the clock
# root after the main tree. The macros need 50 ps of hold at every corner
# from a typical-only view, so their clock pins must lead the registers that
# drive them by at least this much at the slow corner (ps).
set sram_clock_lead 50
set sram_clock_margin 10
# shift mode: the top's registers' mean scan_clk arrival must lie within
# this many ps of the lanes' registers' after the tree (SS, estimated); one
# delay buffer is about 22 ps there
set scan_align_margin 12
# at most this many delay buffers on a fast tree's scan_clk input
set scan_delay_limit 12
set cts_delay_buffer BUFx4f_ASAP7_75t_R

# repair after the tree
# Hold repair with a margin above zero also pads ends that meet hold
# narrowly. With 10 ps at global route and on the extracted routes it added
# 8,391 cells for 48 ends (16.1% of the cell area, against under 10%), and
# with 5 and 3 ps still 5,068 (12.0%, top R10), although every end met hold
# by 9.6 ps on the extracted routes before the last repair. Placement keeps
# 10 ps for its rough estimates; routing takes a margin just under zero,
# which mends only ends that miss. On the extracted routes sign-off read
# hold at the SRAM data inputs up to 2.8 ps worse at FF than the flow's own
# extraction (top R15: three ends missed), so the ECO keeps 5 ps.
# Hold repair may use the delay cells (HB1xp67 to HB4xp67) that resizing is
# kept from, as in the lane. At FF, with the least load in Liberty, an
# HB4xp67 gives 33.8 ps for 0.102 um2 and a BUFx2 12.8 ps for 0.073 um2, so
# a miss of 20 to 35 ps takes one cell in place of two or three. On R27b
# the hold cells grew on the compressor's own swp_clk register paths
# (history 200 to 700, capture 47 to 300), which want such delays.
set hold_delay_cells {HB*_ASAP7_75t_R}
set setup_margin 10
set hold_margin 10
set route_hold_margin -0.001
set eco_hold_margin 5
# Hold cells on an output port's path go again only while every scene keeps
# this much.
set eco_port_hold_margin 3

# ECO on the routed database
# Output ports whose paths may carry surplus hold cells from repair on
# routing estimates. wp_hit is kept from repair altogether.
set eco_output_ports {xbar_out[*] axis_* apb_prdata[*] apb_pready apb_pslverr}

# routing
# Signals take M2 to M7 and clocks M4 to M7. M8 and M9 carry only the grid.
# The platform's 0.25 left 14 tracks of overflow in the pin channels of the
# history columns, and 0.15 up to 3. With 0.10 above M2 there was none on the
# first floorplan. On the outline with stacked capture buffers, 0.10 left
# 373 tracks over on 352 gcell edges, most by one or two tracks, at the
# spine's east end, so the reserve above M2 is halved.
set signal_layers M2-M7
set clock_layers M4-M7
# With the xbar regions released, 6 edges were left one track over the
# reserve, each with free tracks: 4 on M6 at the edges of the first history
# column, which M6 alone crosses horizontally, 1 on M3 and 1 on M7 where
# the spine meets the first channel. M6 keeps no reserve.
set route_layer_adjustments {M2 0.10 M3 0.05 M4 0.05 M5 0.05 M6 0 M7 0.05}
# a route that has not closed in an hour will not close by running on
set route_time_limit 3600

# fill
# Plain fillers only, because decap cells placed after routing can break
# spacing to the wires. Each threshold has its own, since a row between
# cells of one threshold must keep its implant.
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
