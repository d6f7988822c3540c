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

Each cluster port of the top lies on the die edge on its lane pin, with the
pin's shape from the lane's layout, and the lane buffers each of these pins
on its own side (``make check-pin-buffers``). The lane's abstract gives these
pins, and its M3 and M5 cover, one database unit short of the lane's edge,
so that no port lies wholly inside a lane pin, which the sign-off's
extraction refuses. The ``lane_rst_n_N`` ports are the exception: each is
a 72 nm piece of M6 wire over its lane's M5 pin, inside the lane's M6
window, on the M6 track nearest the edge that leaves room for a via (72 nm
in at the north edge, 64 nm in at the south edge), since the top's wire to
the APB block's reset observer comes down through that window and the
router drops one via from the port onto the pin (design review R36). The
cluster reaches these ports on M6 through the window. The observer's wire
leaves the port's net through one buffer at the spine, and every other
cluster port's net holds only the port and its lane pin (``make
check-cluster-nets``, design review R34).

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
   * - Liberty timing model of the lane in shift mode at SS, TT and FF
     - ``lane/sce_lane_shift_<corner>.lib``
     - ``views-lane``
     - the same, from the lane's shift constraints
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

The views were last made by ``make views`` with the scripts of commit
aa0e617 from the final databases of lane R7 and top R16, which the release
run rebuilt unchanged from a clean checkout (run record Release 1.0). Each
resolved SDC gave the same worst slack in a plain timer as in the session
that wrote it, at SS: lane func setup 3.022 ps and hold 26.756 ps, lane
shift 94.661 and 35.063 ps, top func 40.771 and 36.167 ps, top shift 283.502
and 37.640 ps. These are the flow's timer's figures at SS alone; the sign-off
figures are in the run records. The top's GDS leaves the SRAM macros empty,
since the kit has no layout for them.

These are the views of release 1.0. Top R17, built after the release from
the flow of commit 0316f9d, changes only the top's shift-mode clocks (see
Clocks) and what timing repair made of them. Top R20 (flow at commit
c9f3946) builds the xbar_clk tree in SLVT, and top R26 (flow at commit
58eea69) keeps the router's vias off the register files' pins and its
repairs to the limits, and stands the capture buffers one M4 track apart.
Top R28b (flow at commit c463372) lets the top's hold repairs use the
delay cells. Top R29 (the same flow, RTL at commit c42d590) carries the
RTL changes that load every lane in the start cycle and hold the link
requesters busy for two cycles after the last byte. ``make views`` on lane
R7 and top R29 (commit e880536) made the current views, with the lane's
shift-mode timing models among them (``sce_lane_shift_<corner>.lib``), and
each resolved SDC gave the same slack in the plain timer as in the session
that wrote it: lane as above, top func setup 30.469 ps and hold 36.167 ps,
top shift 431.957 and 39.482 ps.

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

Because the session is at the slow corner, each resolved SDC holds the slow
corner's bounds on ``wp_hit``, which the constraints scale by corner. A top
timed at FF with its file meets ``set_min_delay 438`` on every ``wp_hit``
bit, where the constraints that the layout was built to set 244.5 ps, and
shows hold failures that are not real. At TT and FF the figures below must
replace those of the file. The top's are the bounds of the section Timing
exceptions. The lane's minimum output delay on ``wp_hit`` is its mean
``lane_clk`` arrival less the cluster's scaled capture, from the means of
lane R7.

.. list-table::
   :header-rows: 1

   * - level
     - constraint on ``wp_hit``
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - top
     - ``set_max_delay``
     - 818.8
     - 741.8
     - 698.9
   * - top
     - ``set_min_delay``
     - 438.0
     - 317.6
     - 244.5
   * - lane
     - minimum output delay
     - -158.7
     - -115.3
     - -85.1

The scan list gives each chain's ports, clock domain, length and inversion.
Every chain is traced from ``scan_out`` back to ``scan_in`` through the
netlist, across buffers, inverters and, at the top, through a lane's own
chain, and it must match the list of the scan stitch flop by flop. The pin
lists give every signal pin by edge (north, east, south, west), each edge
read west to east or south to north, with its layer and the centre of its
shape in um. A shape that lies up to 0.2 um inside an edge counts on that
edge, and the file names it in a comment line with its distance: at the top,
each ``lane_rst_n_N`` port lies 0.056 um inside its edge, over its lane pin.
``tap_order.txt`` gives each slot of the shared order with the
lane pin, the top port of cluster N, and the layer and x of the lane's pin.
The pin script fails where the lane's north edge or the ports of any lane at
the top leave that order.

The corners are those of the ASAP7 libraries: SS at 0.63 V and 100 C, TT at
0.7 V and 25 C, FF at 0.77 V and 0 C. The kit has one set of extraction
rules, so the three SPEF files of a level hold the same parasitics, but for
a few values that differ in the sixth digit from one extraction to the next.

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

Clocks by mode
~~~~~~~~~~~~~~

Each clock root has a test clock multiplexer. In func mode it passes the
functional clock, and in shift mode every multiplexer selects ``scan_clk``.
The roots of ``swp_clk``, ``xbar_clk`` and ``apb_clk`` are at the top, and
the lanes' ``swp_clk`` pins are driven from the top's ``swp_clk`` tree, so
they carry ``scan_clk`` in shift mode. The root of ``lane_clk`` is inside
each lane, beside its ``lane_clk`` pin. The constraints take ``scan_clk`` as
held low in func mode and the functional clock ports as held low in shift
mode.

Insertion is the arrival at the registers from the clock port, at SS unless
another corner is named. Lane figures are from the whole sign-off run on lane
R7, derates included. Top figures are from the target scripts on the final
database of top R29, with wires estimated from placement and no derates; the
top's sign-off run judges its clocks by its own bars.

.. list-table::
   :header-rows: 1

   * - clock
     - source in func
     - source in shift
     - budget
     - insertion
     - skew
   * - ``lane_clk_N`` (``lane_clk`` in a lane)
     - ``lane_clk_N``, straight to the lane's ``lane_clk`` pin with no tree
       at the top
     - ``scan_clk``, through the top's branch to the lane's ``scan_clk``
       pin (last row) and the lane's multiplexer
     - 350 ps (built to about 250 ps), 80 ps skew
     - mean 271.3 ps at SS, 194.3 ps at TT and 151.4 ps at FF from the lane
       pin (lane R7); 272.6 ps mean, 264.6 to 281.4 ps, by the target scripts
     - 16.7 ps (target scripts, lane R7)
   * - ``swp_clk``
     - ``swp_clk``, through the top's tree to the top's registers and to
       every lane's ``swp_clk`` pin
     - ``scan_clk``, through the same multiplexer and trees
     - 595 ps through both levels (345 ps to the lane pins, at most 250 ps
       inside a lane), 100 ps skew over both levels
     - mean 183.5 ps at SS, 130.9 ps at TT and 102.4 ps at FF inside a lane
       from its pin (lane R7). Mean 564.0 ps at the top's registers and 551.3
       ps over both levels (top R29)
     - 43.3 ps over both levels, 15.6 ps at the top's registers (top R29)
   * - ``xbar_clk``
     - ``xbar_clk``, through the top's tree
     - ``scan_clk``, through the same multiplexer and tree
     - 350 ps, 80 ps skew
     - 258.5 ps with an SLVT tree, clock mux and port buffer (top R29;
       384.4 ps in RVT on R16)
     - 5.5 ps (top R29)
   * - ``apb_clk``
     - ``apb_clk``, through the top's tree
     - ``scan_clk``, through the same multiplexer and tree
     - none
     - 266.3 ps (top R29)
     - 2.5 ps (top R29)
   * - lane ``scan_clk`` pins
     - held low
     - ``scan_clk``, on a branch of its own that timing repair leaves alone
     - balanced against the top's registers, less the lane's own insertion
     - pins at 283.5 to 284.3 ps against a target of 219.1 ps after the tree
       (top R16, flow's estimate): the branch adds no delay, and the pins
       lie 64.8 ps later than the target, so on R16 the lanes' registers
       clock 49.6 ps after the top's in shift mode. From R17 on, delay
       buffers at the test input of the top's clock muxes put the top's
       registers at the lanes' (R20: 556.5 ps against 564.0 ps, two
       buffers, design review R37). On R20 the xbar mux takes five more of
       its own, worth the time that the SLVT tree gained, so that its
       registers clock in shift mode as with the RVT tree
     - 0.8 ps between the eight pins (same run)

In shift mode only the arrival at the lane ``scan_clk`` pins has been
measured, and the other registers take ``scan_clk`` through the functional
trees behind their multiplexers. The top's constraints take the lane's mean
``lane_clk`` arrival on lane R7 as numbers for ``wp_hit`` (271.3, 194.3 and
151.4 ps at SS, TT and FF; see Timing exceptions).

Power-up
~~~~~~~~

At power-up ``scan_mode`` and ``scan_en`` are held at 0, every reset is
asserted and every functional clock runs. The four-state simulation holds the
resets for 200 ns in this state, releases them together, and finds no control
output unknown in the 3 us that follow (run record Scan chains). A shorter
power-up reset has not been simulated in four states.

The resets can be released in any order, because each side of every
handshake returns to idle while the other side is in reset. The order below
is recommended, since each step can then be read back over APB. The
testbench and the four-state simulation release every reset at once, so this
order has not been simulated as such.

#. ``apb_rst_n``. The APB block then answers, and it ends every access to a
   domain that is still in reset with ``apb_pslverr``.
#. ``swp_rst_n`` and ``xbar_rst_n``. The bucket table is cleared in the
   128 ``swp_clk`` cycles that follow, and ``STATUS`` bit 0 reads 1 once it
   is done.
#. ``lane_rst_n_0`` to ``lane_rst_n_7``, together or in any order. Each lane
   leaves reset with a flush that its ``swp_clk`` side must acknowledge, and
   ``LANE_STATUS`` bit 0 (armed) reads 1 once it has. A lane released before
   ``swp_rst_n`` stays disarmed until the ``swp_clk`` side leaves reset.
#. The watchpoint settings and ``WP_ENABLE``, then ``SWEEP_TIMEOUT``, and
   ``LANE_ENABLE`` last. ``LANE_ENABLE`` resets to 0, so no snapshot starts
   before it is written, and the first snapshot then uses the intended
   timeout.

An access set up within three ``apb_clk`` cycles after a domain's reset port
rises may still end with ``apb_pslverr``, and then has no effect. A strobe
that arrives before its lane is armed is ignored or counted as an overrun
(Interface, section Where requests meet).

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

Each reset can be asserted alone at any time, with the other domains running.
The table gives what it does to the other domains. Its effect on its own
domain is given in the Specification, section Resets.

.. list-table::
   :header-rows: 1

   * - reset
     - effect on the other domains
   * - ``lane_rst_n_N``
     - Lane N's ``swp_clk`` side takes the flush request. A load decided
       before it takes the old capture whole, and a chain that was already
       loaded is delivered with its old tag. Until lane N is ready again, an
       enabled lane N is absent from each snapshot after the sweep timeout,
       and with ``SWEEP_TIMEOUT`` = 0 it holds back every snapshot. APB
       accesses to lane N end with ``apb_pslverr``. The other lanes, the
       stream and the pass-through bus are not affected.
   * - ``swp_rst_n``
     - Resets the ``swp_clk`` side of every lane together with the top's
       ``swp_clk`` logic. A capture already loaded into a chain is lost. A
       full shadow stays in its lane and is offered to the next snapshot.
       The lanes' ``lane_clk`` sides go on capturing and counting overruns,
       and ``wp_hit`` is not affected. A lane reset during this reset keeps
       the lane disarmed until ``swp_rst_n`` is released. APB accesses to the
       engine's ``swp_clk`` registers end with ``apb_pslverr``, and ``ID``
       reads normally. The lane registers stay accessible.
   * - ``apb_rst_n``
     - Ends the handshakes in flight, and a write in flight may or may not
       take effect. Registers in every other domain keep their values, and
       capture, sweep, stream and pass-through bus carry on.
   * - ``xbar_rst_n``
     - None. The pass-through bus has no connection to the rest of the
       engine, and the APB block does not observe this reset.

The testbench applies each reset alone in mid-traffic and makes an access in
the first cycle after it ends: runs ``lane_reset`` and ``reset_edges`` for
the lane resets, ``swp_reset`` and ``reset_edges`` for ``swp_rst_n``, and
``other_resets`` for ``apb_rst_n`` and ``xbar_rst_n``. The run ``apb``
accesses a lane and the engine while they are in reset (Top-level testbench,
section Resets).

The run ``reset_window`` places a lane reset in each of the last cycles of
a lane read, and ``reset_edges`` ends with the same sweep. The APB block's
link requester stays busy for two ``apb_clk`` cycles after the last byte of
every lane and engine access. The path from each reset port to the
requester's observer is bounded at 1000 ps, below one ``apb_clk`` period,
so a reset that cleared the last byte ends the access with ``apb_pslverr``
whatever the order of the observer's path and the target's reset and answer
paths. ``make test-link-abort`` reads the engine and a lane with each of
those paths at zero, half and all of its bound.

Port budgets
------------

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output sees 5 fF.
In func mode, budgets of tap and strobe count from ``lane_clk`` at the pin.
All other budgets count from the mean clock arrival at the registers that the
port meets. In shift mode every port is timed against ``scan_clk`` with 3 ns
in and out from its mean arrival. ``scan_mode`` and ``scan_en`` are static.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - ports
     - clock in func
     - budget in func
     - budget in shift
   * - cluster N
     - north or south
     - ``tap_N``, ``strobe_N``
     - ``lane_clk_N``
     - valid 600 ps after the edge, held 300 ps
     - 3 ns in
   * - cluster N
     - north or south
     - ``wp_hit_N``
     - ``lane_clk_N``
     - 665 ps output delay, and no earlier than the cluster's latest clock
       arrival (350 ps plus 80 ps skew, scaled by corner)
     - 3 ns out
   * - AXI4-Stream
     - east
     - ``axis_*``
     - ``swp_clk``
     - 530 ps in and out
     - 3 ns in and out
   * - APB
     - west
     - ``apb_*``
     - ``apb_clk``
     - 4 ns in and out
     - 3 ns in and out
   * - pass-through bus
     - ``xbar_in`` west, ``xbar_out`` east
     - ``xbar_in``, ``xbar_out``
     - ``xbar_clk``
     - 500 ps in and out
     - 3 ns in and out
   * - scan
     - west
     - ``scan_in``, ``scan_out``
     - none
     - 3 ns maximum delay, no functional value
     - 3 ns in and out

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
with one synchronizer pin misspelled. At the top it reads the lane's timing
model of the mode that it checks, because the func model has no arcs on
``scan_clk`` and leaves 12,704 endpoints at the lane pins and behind them
unconstrained in shift mode (top R17). It passes both modes of both levels on lane R7
and top R17 (run record Constraint check in shift mode).

Timing exceptions
~~~~~~~~~~~~~~~~~

Every exception of both levels is listed below. Case analysis sets the mode
and is not listed. No multicycle path is used. Each ``set_max_delay`` carries
``-ignore_clock_latency``, except the top's bounds on ``wp_hit``, which count
from the clock edge at the port, and each pair applies in both modes unless
the row says otherwise. In func mode every path below crosses between clocks
or ends at a port. In shift mode every domain runs on ``scan_clk``, so the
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
   * - lane
     - ``set_max_delay 3500``, ``set_false_path -hold``, shift mode only, in
       place of the input delays
     - from ``tap`` and ``strobe``
     - Every register that they reach is a scan flop whose D pin
       ``scan_en`` = 1 deselects, or a clock gate that ``scan_en`` = 1 holds
       open, so in shift mode they are taken as asynchronous within the
       3500 ps shift budget. Hold repair had put about 2,400 delay cells on
       these inputs for this check alone (design review R30).
     - none inside one clock (port bound); the scan shift simulation shows
       that no flop loads its D input in shift mode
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
     - ``set_max_delay`` 818.8, 741.8 and 698.9 ps and ``set_min_delay``
       438.0, 317.6 and 244.5 ps at SS, TT and FF, func mode only
     - to ``wp_hit_N``, from the ``lane_clk_N`` edge at the port
     - The 665 ps budget counts from the lane's mean ``lane_clk`` arrival,
       which lies inside the lane's timing model, and the limits give these
       ports no budget of their own. The maximum is 1250 ps less 37.5 ps of
       uncertainty and 665 ps, plus the lane's mean arrival on R7. The
       minimum is the cluster's 430 ps capture, scaled by corner, plus the
       8 ps hold uncertainty.
     - none inside one clock (port bound)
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

The lengths below were counted at the stitched global placements of the
frozen RTL (run record Scan chains), 48,272 flops in all. The scan list of
the hand-off views gives the lengths traced through the final netlists. The
kit's scan flop has only an inverted output, so a chain of odd length
inverts.

.. list-table::
   :header-rows: 1

   * - bits
     - level
     - domain
     - flops
     - inverting
   * - 2N
     - lane N
     - ``lane_clk``
     - 3,826
     - no
   * - 2N+1
     - lane N
     - ``swp_clk``
     - 1,712
     - no
   * - 16
     - top
     - ``swp_clk``
     - 1,615
     - yes
   * - 17
     - top
     - ``swp_clk``
     - 1,616
     - no
   * - 18
     - top
     - ``xbar_clk``
     - 512
     - no
   * - 19
     - top
     - ``apb_clk``
     - 225
     - yes

Supply and IR drop
------------------

The supplies are ``VDD`` and ``VSS``. The top carries power on M8 and M9 and
is fed from a bump array on M9, where its supply pins are. M9 meets M8
through V8 arrays at a cut pitch of 0.114 um, and M7 takes the supply down
to the lanes and to the top's own grid on M6 and below. Each pitch holds one
``VDD`` and one ``VSS`` strap. The straps are set in ``flow/top/pdn.tcl``.
The top's core is the whole die, so offsets are from its south-west corner.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - strap width (um)
     - gap between VDD and VSS (um)
     - pitch (um)
     - offset (um)
   * - M9
     - vertical
     - 1.6
     - 1.6
     - 21.6
     - 4.0
   * - M8
     - horizontal
     - 1.6
     - 1.6
     - 21.6
     - 4.0
   * - M7
     - vertical
     - 0.544
     - 0.544
     - 10.8
     - 2.0

Each lane's supply pins are its horizontal M6 straps, 0.288 um wide and
0.096 um apart, with a pair every 5.4 um. The lane blocks M1 to
M6, so only the top's M7 straps reach them. They cross every lane at their
10.8 um pitch and land on each M6 strap of their own net through V6 arrays
at a cut pitch of 0.34 x 0.08 um. The macros' supply pins on M4 are reached
by M5 straps over each macro, a pair every 4 um from 1.5 um, which join the
top's grid on M6. Lanes route signals on M1 to M6 and the top on M1 to M7. The
block therefore uses every metal layer, and no chip signal can be routed
across it.

The static IR drop limit is 3% per rail, shared between the levels because
their drops add. The top is allowed 2.4% from the bumps to the lane supply
pins and each lane 0.6% inside it.

.. list-table::
   :header-rows: 1

   * - level
     - budget
     - measured
     - run
   * - lane
     - 0.6% from its M6 supply pins
     - 0.22% (1.5 mV)
     - whole sign-off run on lane R7
   * - top
     - 2.4% from the bumps to the lane supply pins
     - 1.71% on VDD, 1.64% on VSS (12.0 and 11.5 mV)
     - whole sign-off run on top R29, at its power on the workload at TT

The two levels' drops add to at most 1.93%, within the 3% of each rail.

Hold buffers
------------

The limits are under 8% of the cell area in each lane and under 10% at the
top.

.. list-table::
   :header-rows: 1

   * - level
     - share of the cell area
     - hold cells
     - database
   * - lane
     - 2.28%
     - 1,371
     - final database of lane R7
   * - top
     - 3.96%
     - 1,987
     - final database of top R29

Both figures are from the target scripts on the final databases. Lane R6
held 2,436 more cells on the tap inputs, for shift mode alone, and missed
with 8.71% (design review R30); top R10 padded ends that met hold and missed
with 11.98% (design review R32). From R24 on, the top's repairs no longer
buffer nets over the macros and lanes, and the cell area fell by 12% on
R24 and 19% on R26 (R20: 4.42%, 2,264 hold cells; R24: 6.62%, 3,019;
R26: 5.10%, 2,136). From R28 on, the top's hold repairs may use the delay
cells, which no other repair uses (design review R42; R28b: 7.19%, 3,717).

Estimates
---------

Figures that rest on the items below are estimates, not sign-off figures.

* The SRAM macros have typical views only (0.7 V, 25 C), derated by 10% at
  every corner. Every timing and power figure that involves them is an
  estimate: the top's slack on the match loop and at the SRAM inputs, the
  SRAM share of the top's hold buffers (950 cells on R10), and the top's
  power (97.5 mW on R29 with the eight lanes at 3.91 mW each, 69.3 mW on
  R16 without them, 51.3 mW of it the macros', with 1.5 mW for each
  register file and 3 mW for each capture buffer) and drop.
* The top is built and timed with the lane as its abstract (its LEF and
  timing model). The top's slack rests on the model's timing arcs, and the
  clock figures over both levels and the target of the lane ``scan_clk``
  branch take the lane's clock insertion from it. The top's ``wp_hit``
  bounds use the lane's mean arrival from lane R7's sign-off as numbers.
* The top's layout and its sign-off read the func timing model of the lane
  in both modes. It has only ``lane_clk`` checks, so the lane pins are not
  timed at the top in shift mode; flat timing of both netlists (``make
  targets-flat``) times them.
* The shift-mode model relates every arc to the lane's ``scan_clk`` pin,
  those of the ``swp_clk`` registers too (``rb_*``, ``scan_in[1]``,
  ``scan_out[1]``, ``swp_rst_n``), since the lane's shift constraints put
  one clock on both clock ports. The top clocks those registers through the
  lane's ``swp_clk`` pin, which ``scan_clk`` reaches about 150 ps after the
  ``scan_clk`` pin on top R17 at SS. The model therefore serves the
  constraint check, and its slack at those pins is not valid.

The lane's figures come from its own sign-off on extracted parasitics and rest
on neither.

Status
------

The design is not signed off. Sign-off runs at each level with
``signoff/sce_lane.toml`` and ``signoff/sce_top.toml``, the lane first.
Release 1.0 (commit aa0e617) carries lane R7, which gives SIGNOFF PASS, also
with ``--release``, and top R16. The top's sign-off of R16 passes its
timing, power, drop and function checks and leaves routing, DRC and LVS
open in the register files' pin channels. Top R26 gave SIGNOFF OPEN in a
whole sign-off run, with only parasitics and electrical open, as ``tool:``
rows at the abutted cluster ports. The current top, R29, gives SIGNOFF
OPEN in its whole run: 27 checks pass (levels, routing, DRC, LVS, slack,
power, drop and the timing audits among them), with the same two rows
open. A clean rebuild from the committed files reproduced lane R7 and top
R29 byte for byte. Every
open item
stands in ``signoff/pending`` with its best figure and its cause, and the
measured results of each run are kept in ``runs/`` (run records Release 1.0,
route_top_outline and rebuild_r26).
