Lane outline from the cell area
===============================

The lane was first drawn at 80.784 x 66.96 um, from the plan's estimate of
22,000 cells. The width was the least that the cluster pins allow. Its
1,545 pins (six watchpoints) take 2 of every 5 tracks on M3 (0.036 um
pitch) and M5 (0.048 um), 19.44 pins per um, so 79.5 um plus 0.5 um at each
corner, rounded to the 0.432 um step that keeps abutted lanes on the top's
tracks.

Three netlists were placed on fixed outlines before the outline was made to
follow the netlist.

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - outline (um)
     - after scan swap
     - after placement
   * - P1
     - first lane RTL, 15,000 cells, 2,688 um2
     - 80.784 x 66.96
     - 58.4%
     - 60.3%
   * - P2
     - same
     - 80.784 x 72.36
     - 54.0%
     - 55.9%
   * - P5
     - six watchpoints, 18,468 cells, 3,225 um2
     - 80.784 x 72.36
     - 64.3%
     - 66.6%
   * - P6
     - same
     - 96.336 x 72.36
     - 53.8%
     - 55.9%

Each flop grows by 0.073 um2 when it becomes a scan flop, and the lane has
5,538 of them, so the netlist's 3,225 um2 reach 3,628 um2 before taps. With
the width held by the pins, 54% would have needed a lane 86.4 um high, a top
of 2.2:1 and 47% at the top. The floorplan script now sizes the lane from
the netlist (``flow/lane/floorplan.tcl`` and ``flow/outline.tcl``):

#. The core must hold the cells at their scan-flop size, plus 1% for taps,
   at 54%.
#. The height is the least multiple of 1.08 um (four rows, which keeps M2
   and M3 in phase under the south row's mirror) at which a lane as wide as
   a 3:1 top allows holds that core. At the top, 4 lanes and the 99.36 um
   compressor block span 3 times 2 lanes and the 20.52 um spine.
#. The width then follows from the area, in steps of 0.432 um, and never
   falls below the pin width.

.. code-block:: text

   outline: cells 3628 um2, lane 96.336 x 72.360 um
   pins on M3: 838 of 2676 tracks (31%)
   pins on M5: 707 of 2007 tracks (35%)
   lane: die 96.336 x 72.360 um, core 6790 um2, cells 3656 um2, utilization 53.8%, 5538 scan flops

The pins now use about a third of the M3 and M5 tracks on the long edge,
against the plan's 40%. The top is 484.704 x 165.24 um (2.9:1).

.. list-table::
   :header-rows: 1

   * - figure
     - P5
     - P6
   * - lane_clk setup WNS (ps)
     - +119
     - +180
   * - swp_clk setup WNS (ps)
     - +54
     - +56
   * - lane_clk hold WNS (ps), ideal clocks
     - -318
     - -321
   * - cell area after placement (um2)
     - 3,784
     - 3,799

The hold figures come from the ``wp_hit`` outputs, whose budget counts from
the lane's clock tree, which is still ideal. The worst swp_clk path is the
CRC-32 register update
(``u_chain.u_crc32.crc[15]`` to ``crc[18]``, 19 cells), and the worst
lane_clk path the carry of the 32-bit overrun counter
(``u_capture.overrun_count[4]`` to ``overrun_count[31]``, 16 cells). Both
meet.

The four rows under the north edge are a soft placement blockage for pin
access. A partial blockage at 50% density was tried first. The detailed
placer refuses the fixed taps under it, and a DEF cannot carry a blockage
that is both soft and partial, so the band is soft.

The outline moves with every synthesis until the RTL is frozen. At that
point the derived figures should be written into the script as constants.
Not checked here: timing after the clock tree, hold, and routability of the
pin edge, which needs global routing.
