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

The outline is 454.032 x 169.56 um (76,986 um\ :sup:`2`). Lanes 0 to 3 form
the north row and lanes 4 to 7 the south row, west to east, at a pitch of
93.744 um, and each lane is 93.744 x 74.52 um. The north lanes are placed
unrotated (R0) with their tap edge on the die's north edge. The south lanes
are mirrored about the x axis (MX), so their tap edge lies on the die's south
edge and every lane faces the 20.52 um spine with its other long edge. The
compressor block with the macros fills the east 79.056 um at full height,
with the two capture buffers stacked at the east edge and the bucket column
split at the spine's height. ``lane_rst_n`` is
reached from M7 through a 3.0 x 1.2 um window in the lane's M6 cover above
its M5 pin.

Hand-off views
--------------

``make views`` writes the views below into ``build/views/`` from the final
databases of both levels, and ``make signoff`` makes them after its
sign-off runs. They are never committed. ``build/views/manifest.txt`` names
the commit of the checkout, the folders of the final databases and the
checksum of every view. ``<level>`` is ``lane`` or ``top`` and ``<design>``
is ``sce_lane`` or ``sce_top``.

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/views/``
     - make target
     - made from
   * - GDS of the lane
     - ``lane/sce_lane.gds``
     - ``views-lane``
     - the lane's ``6_final.gds``, the file that its sign-off reads
   * - GDS of the top, with the eight lanes and the kit's cells merged
     - ``top/sce_top.gds``
     - ``views-top``
     - the top's ``6_final.def``, merged by ``flow/top/merge_gds.py`` with
       the lane's GDS above. The SRAM macros stay empty cells, because the
       kit has no layout for them.
   * - LEF abstract of the lane, with ``VDD`` and ``VSS`` on M6
     - ``lane/sce_lane.lef``
     - ``views-lane``
     - the lane's ``6_final.odb``, by ``flow/lane/views.tcl``
   * - Liberty timing model of the lane at SS, TT and FF
     - ``lane/sce_lane_<corner>.lib``
     - ``views-lane``
     - the same, one corner a session, constraints without the driving cell
   * - netlist after the final stage, scan chains stitched
     - ``<level>/<design>.v``
     - ``views-<level>``
     - ``6_final.v``
   * - scan chains
     - ``<level>/<design>_scan.txt``
     - ``views-<level>``
     - ``scan_chains.txt``, traced through ``6_final.v``
   * - parasitics at SS, TT and FF
     - ``<level>/<design>_<corner>.spef``
     - ``views-<level>``
     - ``6_final.odb``, extracted as in the final stage
   * - constraints per mode, resolved
     - ``<level>/<design>.<mode>.sdc``
     - ``views-<level>``
     - ``6_final.def`` and the SS parasitics, in OpenROAD at SS
   * - pin order per edge
     - ``<level>/<design>_pins.txt``
     - ``views-<level>``
     - ``6_final.odb``
   * - shared tap order
     - ``tap_order.txt``
     - ``views-lane``
     - ``pins/cluster_order.tcl`` and the lane's ``6_final.odb``

The lane's views were last made from its final database of lane R6 (commit
76df920, 93.744 x 74.52 um). The top has no detailed route on its present
floorplan, so its views have only been made from a database after repair,
with placement parasitics in place of the extraction, to try the scripts;
none of those files is a hand-off view.

The project's constraints take their reference pins and the hold budget of
``wp_hit`` from the mean clock arrival, which the sign-off helper measures at
run time. The hand-off SDC carries none of that. It is written by
``write_sdc`` from a session with the final layout, the SS parasitics and the
slow corner alone, with the clocks propagated, so every clock, reference pin
and number stands resolved. Each file is then read by OpenSTA without the
helper, with the netlist, the SS Liberty and the SS parasitics, and must load
without a message and give the worst setup and hold slack of the session
that wrote it. The session runs in OpenROAD on the final DEF, whose timer is
OpenSTA. The router's own timer measures other clock arrivals, so a file
written there named other reference pins, and the lane's worst setup slack
in func mode read 9.602 ps in OpenSTA instead of 9.063 ps.

The scan list gives each chain's ports, clock domain, length and inversion.
Every chain is traced from ``scan_out`` back to ``scan_in`` through the
netlist, across buffers, inverters and, at the top, through a lane's own
chain, and it must match the list of the scan stitch flop by flop. The pin
lists give every signal pin by edge (north, east, south, west), each edge
read west to east or south to north, with its layer and the centre of its
shape in um. ``tap_order.txt`` gives each slot of the shared order with the
lane pin, the top port of cluster N, and the layer and x of the lane's pin.
The pin script fails where the lane's north edge or the ports of any lane at
the top leave that order.

The corners are those of the ASAP7 libraries: SS at 0.63 V and 100 C, TT at
0.7 V and 25 C, FF at 0.77 V and 0 C. The kit has one set of extraction
rules, so the three SPEF files of a level hold the same parasitics, but for
a few values that differ in the sixth digit from one extraction to the next. The SRAM macros have typical views only, so every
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

``make check-constraints`` reads the constraints of each level and mode in a
timing session on the final database with its parasitics. It fails on any
warning of the session, among them every ``get_ports``, ``get_pins``,
``get_cells`` or exception list that matches nothing, on any line of the log
that it can't read, and on any unconstrained endpoint. An endpoint that only
inputs without an input delay reach (``cfg_req``, and ``scan_in`` in func
mode) passes where every path to it falls under a ``set_max_delay``. ``make
test-check-constraints`` shows it refusing a copy of the lane's constraints
with one synchronizer pin misspelled.

Timing exceptions
~~~~~~~~~~~~~~~~~

Every exception of both levels is listed below. Case analysis sets the mode
and is not listed. No multicycle path is used. Each ``set_max_delay`` carries
``-ignore_clock_latency``, and each pair applies in both modes unless the
row says otherwise. In func mode every path below crosses between clocks or
ends at a port. In shift mode every domain runs on ``scan_clk``, so the
crossings between registers become paths inside one clock. Their hold false
paths are then safe only because ``scan_en`` = 1 deselects the D pin of every
scan flop, which the scan shift simulation (``make scan-shift``) shows by
loading every flop from its scan input. The cell-list exceptions end at the
D pins of the capturing registers, so the scan paths out of those cells are
timed as usual in both modes (design review R20).

.. list-table::
   :header-rows: 1

   * - level
     - exception
     - covers
     - reason
     - inside one clock
   * - lane
     - ``set_max_delay 1176``, ``set_false_path -hold``
     - from the shadow flops and tags (``u_capture.g_shadow*``,
       ``u_capture.shadow_tag*``) to the D pins of the capturing registers
       of the readback chain
     - The shadow holds still from the strobe until ``taken`` returns, and
       the ``swp_clk`` side reads it only after ``full`` has passed its
       synchronizer.
     - shift mode only, the scan shift simulation
   * - lane
     - ``set_max_delay 1176``, ``set_false_path -hold``
     - to the D pins of the first stage of ``u_full_sync`` and
       ``u_flush_sync``
     - ``full`` and ``flush_req`` are single bits into a two-flop
       synchronizer on ``swp_clk``.
     - shift mode only, the scan shift simulation
   * - lane
     - ``set_max_delay 1250``, ``set_false_path -hold``
     - to the D pins of the first stage of ``u_taken_sync`` and
       ``u_flush_ack_sync``
     - ``taken`` and ``flush_ack`` are single bits into a two-flop
       synchronizer on ``lane_clk``.
     - shift mode only, the scan shift simulation
   * - lane
     - ``set_max_delay 300``, ``set_false_path -hold``
     - from ``cfg_req``, ``cfg_write``, ``cfg_addr`` and ``cfg_wdata``
     - The link runs on ``apb_clk`` at the top, ``cfg_req`` passes
       ``u_req_sync`` and the fields are sampled only once it is seen. The
       lane spends 300 ps of the top's 1250 ps.
     - none inside one clock (port bound)
   * - lane
     - ``set_max_delay 300``
     - to ``cfg_ack`` and ``cfg_rdata``
     - Both are sampled on ``apb_clk`` at the top behind a synchronizer on
       ``cfg_ack``. The lane spends 300 ps of the top's 2000 ps.
     - none inside one clock (port bound)
   * - lane
     - ``set_max_delay 300``, ``set_false_path -hold``
     - from ``lane_rst_n`` and ``swp_rst_n``
     - Both assert asynchronously at their reset synchronizers.
     - none inside one clock (port bound)
   * - lane
     - ``set_max_delay 3500``, func mode only, once the chains are stitched
     - from ``scan_in``, and to ``scan_out``
     - ``scan_en`` = 0 deselects every scan input and ``scan_out`` carries no
       functional value, so the ports keep the shift budget as a loose bound.
     - none inside one clock (port bound)
   * - top
     - ``set_max_delay 1176``, ``set_false_path -hold``
     - from the APB block's requester (``u_apb.target*.u_source.cfg_req*``,
       ``u_apb.link_*``) to the D pins of the capturing registers of the
       sweeper's register target
     - The request passes a two-flop synchronizer, and the held fields are
       sampled only once it is seen.
     - shift mode only, the scan shift simulation
   * - top
     - ``set_max_delay 950``, ``set_false_path -hold``
     - to the lanes' ``cfg_req``, ``cfg_write``, ``cfg_addr`` and
       ``cfg_wdata`` pins
     - The lanes take the request on ``lane_clk`` behind their own
       synchronizer. The top spends 950 ps of the 1250 ps.
     - none inside one clock (bound at the lane pins)
   * - top
     - ``set_max_delay 2000``, ``set_false_path -hold``
     - from the sweeper target's ``cfg_ack`` and ``cfg_rdata`` registers to
       the D pins of the capturing registers of the APB block
     - ``cfg_ack`` passes a two-flop synchronizer in its requester, and
       ``cfg_rdata`` is held while ``cfg_ack`` is high.
     - shift mode only, the scan shift simulation
   * - top
     - ``set_max_delay 2000``, ``set_false_path -hold``
     - through the lanes' ``cfg_ack`` and ``cfg_rdata`` pins
     - As above. The bound holds the lane's clock tree and its 300 ps as well
       as the spine.
     - shift mode only, the scan shift simulation
   * - top
     - ``set_max_delay 1000``, ``set_false_path -hold``
     - from ``swp_rst_n``, ``xbar_rst_n``, ``apb_rst_n`` and ``lane_rst_n_*``
       to the top's reset synchronizers and the APB block's observers
     - Every reset asserts asynchronously at its domain's reset synchronizer
       and at the APB block's observer.
     - none inside one clock (port bound)
   * - top
     - ``set_max_delay 850``, ``set_false_path -hold``
     - to the lanes' ``lane_rst_n`` and ``swp_rst_n`` pins
     - The lane adds 300 ps from its pins to its reset synchronizers.
     - none inside one clock (bound at the lane pins)
   * - top
     - ``set_max_delay 3000``, func mode only
     - from ``scan_in``, and to ``scan_out``
     - As in the lane, and it keeps the lanes' chain pins timed in func mode.
     - none inside one clock (port bound)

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
