Integration
===========

Epidote-SCE is delivered as the block ``sce_top``, which contains eight
instances of the hardened lane ``sce_lane`` and the top's own logic and 22
SRAM macros. The lane is built and signed off once, at its own level, and the
top is then built around its abstract. The design and its budgets are
described in the Specification, and the ports, registers and protocols in the
Interface.

Levels and lane placement
-------------------------

The outline is about 420 x 154 um. Lanes 0 to 3 form the north row and lanes
4 to 7 the south row, west to east, at a pitch of 80 um. The north lanes are
placed unrotated (R0) with their tap edge on the die's north edge. The south
lanes are mirrored about the x axis (MX), so their tap edge lies on the die's
south edge and every lane faces the spine with its other long edge. The
compressor block with the macros fills the east 100 um at full height.

Hand-off views
--------------

``make`` builds every view below from a clean checkout. They are written
under ``build/`` and are never committed.

.. list-table::
   :header-rows: 1

   * - view
     - level
     - path
   * - GDS
     - lane, and top merged with the lane
     - ``build/<level>/<level>.gds``
   * - LEF abstract
     - lane
     - ``build/sce_lane/sce_lane.lef``
   * - Liberty timing abstract, per corner (slow, typical, fast)
     - lane
     - ``build/sce_lane/sce_lane_<corner>.lib``
   * - final netlist
     - both
     - ``build/<level>/<level>.v``
   * - parasitics (SPEF)
     - both
     - ``build/<level>/<level>.spef``
   * - constraints, per mode (func, shift)
     - both
     - ``build/<level>/<level>_<mode>.sdc``

The corners are those of the ASAP7 libraries: SS at 0.63 V and 100 C, TT at
0.7 V and 25 C, FF at 0.77 V and 0 C. The kit has one parasitic set, so one
SPEF serves every corner. The SRAM macros have typical views only, so every
timing and power figure that involves them is an estimate.

Pin orders
----------

The tap pin order is a single file in ``pins/``. The lane's pin placement and
the top's port placement both read it, so each ``tap_N`` bit of the top sits
exactly at the lane pin that it feeds and no tap wire crosses another. The
lane's 1,545 cluster pins are on M3 and M5 along its tap edge. ``wp_hit`` has
pins for six watchpoints, so a change of ``WATCHPOINTS`` within its range
moves no pin.

Clocks and resets
-----------------

All clocks are asynchronous to each other, and every reset is asynchronous
to every clock. Each reset is active low and passes a reset synchronizer in
its own domain.

.. list-table::
   :header-rows: 1

   * - clock port
     - frequency
     - reset port
     - edge
     - note
   * - ``lane_clk_N``
     - 800 MHz
     - ``lane_rst_n_N``
     - north (N = 0 to 3) or south (4 to 7)
     - the cluster's own clock, tree at most 350 ps inside the lane
   * - ``swp_clk``
     - 850 MHz
     - ``swp_rst_n``
     - west
     - from the module clock generator, 595 ps insertion through both levels
   * - ``xbar_clk``
     - 1.0 GHz
     - ``xbar_rst_n``
     - west
     - the inter-cluster bus clock
   * - ``apb_clk``
     - 100 MHz
     - ``apb_rst_n``
     - west
     -
   * - ``scan_clk``
     - 100 MHz
     -
     - west
     - shift mode only

A domain's clock must run while its reset is asserted, because the reset
acts synchronously after its synchronizer. Any reset can be applied alone in
mid-traffic, and its outcome is listed in the Specification, section Resets.

Port budgets
------------

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output sees 5 fF.
Budgets of tap and strobe count from ``lane_clk`` at the pin. All other
budgets count from the mean clock arrival at the registers that the port
meets.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - ports
     - clock
     - budget
   * - cluster N
     - north or south
     - ``tap_N``, ``strobe_N``
     - ``lane_clk_N``
     - valid 600 ps after the edge, held 300 ps
   * - cluster N
     - north or south
     - ``wp_hit_N``
     - ``lane_clk_N``
     - 665 ps output delay, and no earlier than the cluster's latest clock
       arrival (350 ps plus 80 ps skew, scaled by corner)
   * - AXI4-Stream
     - east
     - ``axis_*``
     - ``swp_clk``
     - 530 ps in and out
   * - APB
     - west
     - ``apb_*``
     - ``apb_clk``
     - 4 ns in and out
   * - pass-through bus
     - ``xbar_in`` west, ``xbar_out`` east
     - ``xbar_in``, ``xbar_out``
     - ``xbar_clk``
     - 500 ps in and out
   * - scan
     - west
     - ``scan_*``
     - ``scan_clk``
     - 3 ns in and out, shift mode only

Constraints
-----------

Each level has its own constraints for each of the two modes, ``func`` and
``shift``, and sign-off times both modes at the slow and fast corners. The
SDC files are in ps and fF, the units of the ASAP7 libraries. Every
exception (a false path, a maximum delay, case analysis or a disabled arc)
carries a written reason in a comment next to it in the SDC. Crossings
between clocks are bounded by ``set_max_delay -ignore_clock_latency`` with
``set_false_path -hold``, and the shift constraints keep the same crossing
exceptions as func. No clock groups are used, so no path is left without a
bound.

Scan
----

``scan_mode`` and ``scan_en`` are static and may change only while every
functional domain is in reset. In shift mode both are 1, and a test clock
multiplexer at each clock root selects ``scan_clk``. The 20 chains are reached
at ``scan_in[19:0]`` and ``scan_out[19:0]``. Bits 2N and 2N+1 are lane N's
``lane_clk`` and ``swp_clk`` chains, bits 16 and 17 the top's ``swp_clk``
chains, bit 18 its ``xbar_clk`` chain and bit 19 its ``apb_clk`` chain. No
chain crosses a clock tree or the boundary between levels. Capture cycles
of a test pattern are outside the two signed-off modes.

Power
-----

The supplies are ``VDD`` and ``VSS``. The top carries power on M8 and M9 and
is fed from a bump array on M9. Its straps reach the lanes' supply pins,
which are straps on M6, and the macros' supply pins on M4. Lanes route
signals on M1 to M6 and the top on M1 to M7. The block therefore uses every
metal layer, and no chip signal can be routed across it.

The static IR drop limit is 3% per rail, shared between the levels because
their drops add. The top is allowed 2.4% from the bumps to the lane supply
pins and each lane 0.6% inside it.

Status
------

The design is not signed off. Sign-off runs at each level with
``signoff/sce_lane.toml`` and ``signoff/sce_top.toml``, the lane first. Every
open item stands in ``signoff/pending`` with its best figure and its cause,
and the measured results of each run are kept in ``runs/``.
