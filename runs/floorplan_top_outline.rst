Top at the die-area outline
===========================

The first routed top (R5) measured 484.7 x 165.2 um (80,092 um\ :sup:`2`)
against the 77,000 um\ :sup:`2` goal, and its detailed route left 5,420
markers at the register files' M4 pin edges. The new floorplan (F2) stacks
the two capture buffers in one column at the east edge, which the die's
height holds once the lanes are 74.52 um tall (:doc:`route_lane_outline`):

.. list-table::
   :header-rows: 1

   * - item
     - R5
     - F2
   * - die (um)
     - 484.704 x 165.24
     - 454.032 x 169.56
   * - die area (um\ :sup:`2`)
     - 80,092
     - 76,986
   * - lane (um)
     - 96.336 x 72.36
     - 93.744 x 74.52
   * - compressor block width (um)
     - 99.36
     - 79.056
   * - capture buffers
     - side by side, facing each other
     - stacked, pins east to an east channel
   * - channels (um): first, pairs, east
     - 8.57, 5.184 (three)
     - 5.488, 5.016, 5.016

Every macro origin is on the 0.048 um grid, so the M4 pins lie on M4 tracks,
and the two columns that face a pin channel are one M4 track apart in y. The
macros' own M5 stripes stand at 1.5 um and then every 4 um, at least 1.5 um
from any pin edge (R28). The core M6 stripes are every 10.8 um (5.4 um
before), and the core M5 stripes every 5.4 um from 4.8 um, which puts one
pair in each channel at least 1.5 um from the pins (R25). The review of the
plan before it was built is R25 to R29 of the design review.

Runs
----

Eight variants of F2 were taken to the clock tree or global route. Each was judged there, and
none reached detailed routing.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - F2a
     - as above, first channel 5.04 um, second xbar stage in the spine's
       last 12 um
     - global route over capacity at 985 gcells, tightest 147% at
       (372.8, 95.8) um. Timing met after repair (lane_clk -15 ps from the
       lane R5 model, fixed in R6)
   * - F2b
     - every compressor register kept in the compressor block, xbar_out
       ports at the spine's height on the east edge
     - setup -361 ps on swp_clk and -79 ps on xbar_clk after repair: the
       match loop spread across the macro channels. Six delay buffers were
       needed for the SRAM clock lead, and swp_clk's insertion rose to 637
       ps. Not routed
   * - F2c
     - xbar_out ports at the spine's height alone
     - 2,047 gcells over capacity (5,281 tracks), tightest 214% at the
       second xbar stage
   * - F2d
     - second xbar stage over the spine's last 30 um, bucket and history
       registers (898) in the compressor block
     - the SRAM clock lead stopped at 29.1 ps after 8 delay buffers, since
       the registers that drive the macros then clock as early as the macros
   * - F2e
     - second xbar stage over 30 um, pair and east channels at 5.016 um and
       the first channel at 5.488 um
     - 359 gcells over capacity (373 tracks on 352 edges, 191 of them by one
       track), tightest 140% at (378.5, 71.8) um
   * - F2f
     - F2e with the routing reserve above M2 halved (0.05, M2 0.10), since
       most edges were over by one or two tracks
     - 229 gcells over capacity (171 tracks on 170 edges, 164 of them by one
       track), tightest 140% at (378.5, 73.0) um
   * - F2f at 3468b40
     - F2f with ``wp_hit`` bounded by path delays from its clock pin in
       place of output delays
     - 355 gcells over capacity (304 tracks on 300 edges), tightest 146% at
       (378.5, 71.8) um; repair took other choices (1,638 hold cells, setup
       swp_clk +12.8 ps and xbar_clk +0.6 ps at SS)
   * - F2g
     - the bucket banks two below and two above the spine's height, so that
       the spine runs on through the bucket column
     - 56 gcells over capacity (69 tracks, at most 2 on an edge), tightest
       119% at (344.3, 73.0) um, at the west end of the second xbar stage;
       the first channel is clear. After repair setup swp_clk +19.1 ps and
       xbar_clk +0.4 ps at SS, hold at least +11.6 ps (FF), 1,672 hold cells
       (4.25%); swp_clk 526.2 ps mean with 14.6 ps skew over both levels,
       xbar_clk 348.8 ps, the lanes' scan_clk pins at 282.8 ps against 230.2 ps
   * - F2h
     - F2g with the second xbar stage over the spine's last 60 um
     - 48 gcells over capacity (58 tracks on 58 edges, 38 of them by one
       track), tightest 120% at (295.3, 75.2) um in the spine; setup
       swp_clk +9.1 ps and xbar_clk +29.8 ps at SS after repair, but the
       xbar_clk tree grew to 366.3 ps (against 350) and hold repair to 2,272
       cells (5.59% of the cell area), so F2g stays the floorplan

The overflow of F2e and F2f lies where the spine meets the compressor block
(F2e, by 10 um bins):

.. code-block:: text

   ('Vertical', 370, 70) 186     ('Vertical', 370, 90) 169
   ('Horizontal', 340, 80) 56    ('Horizontal', 380, 70) 35

The router counted 373 tracks of overflow on 352 gcell edges, 53 of them
short of tracks (log excerpt in ``tools/logs/floorplan_top_f2e.txt``).
Every wire between the spine and the macros turns north or south in the
first channel, and the bucket column's 848 pins face that channel too.
F2g splits the bucket column at the spine's height, which gives those wires
a 13.8 um wide space to turn in and cleared the channel: the overflow fell
from 355 to 56 gcells. What is left lies in the spine itself, one or two
tracks over on horizontal edges, first at the second xbar stage and, with
that stage spread over 60 um (F2h), at x = 295 um over lanes 3 and 7. Of the
nets in the congested gcells of F2c, 874 touch the xbar pipeline, 594 the
history copies and 582 the bucket table. The channel is 5.5 um against 8.6 um
on R5, because the die-area goal leaves 20.5 um for all four channels.

Timing and clocks of F2e after repair, from the flow's estimates at SS (not
sign-off figures): setup met on every clock (swp_clk +12.2 ps, xbar_clk +0.7
ps), hold met at SS, TT and FF (least +2.2 ps on lane_clk at FF).

.. code-block:: text

   clock       sinks      min     mean      max   skew
   swp_clk      3233    513.1    524.2    534.4   21.3
   both levels   3241    502.8             534.4   31.6
   xbar_clk      514    331.9    339.2    346.0   14.1
   lane scan clocks: pins 282.8 to 283.6 ps, mean 283.2 ps, target 226.8 ps (top registers 489.2 ps less 262.5 ps in the lane), 0 delay buffers

The scan_clk branch now reaches all eight lanes within 0.8 ps of each other,
56 ps later than the balance point (lane 3 was at 637 ps on R5). Hold repair
added 1,516 cells (125.8 um\ :sup:`2`), 3.65% of the top's cell area, against
6,970 buffers and 12.9% on R5 (``scripts/hold_groups.tcl`` on the repaired
database):

.. code-block:: text

   group                  buffers   area um2    share
   port apb                   420       40.4    1.16%
   sram inputs                504       38.4    1.10%
   port xbar                  213       17.7    0.51%
   scan                       191       14.5    0.42%
   register inputs            180       14.0    0.40%
   lane links                  16        1.3    0.04%
   port scan                   15        1.4    0.04%
   all                       1539      127.6    3.65% of 3493.2 um2 of cells

Not done: a detailed route of F2, so the pin-edge changes are not yet shown
to clear the markers of R5; the top's sign-off, flat timing and views on F2.
