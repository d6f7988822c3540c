Top routing on the die-area floorplan
=====================================

Runs top R6 to R10 take floorplan F2g (:doc:`floorplan_top_outline`) from
global route to GDS and the top's first sign-off run with extraction. Slack
in ps at SS unless named; "flow" figures are the flow's own extraction or
estimates, not sign-off's.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - top R6
     - F2g with the xbar stage regions released before repair (design
       review R33)
     - global route 6 edges one track over the reserve (56 gcells on F2g);
       the pile of repair buffers at the second region's west edge (0.72 of
       the rows at x = 344 um, 0.1 to 0.2 inside the region) is gone
   * - top R7
     - M6 keeps no reserve; the stage fails only on an edge short of
       tracks; lane R6's views
     - 3 edges over the reserve, none short of tracks; detailed route 6,167
       router markers; flow final setup swp_clk +5.1, xbar_clk -22.2 (hold
       cells on xbar_out paths); sign-off's extraction stops with ODB-0420
   * - top R8
     - lane R7's views; ports one database unit longer than the lane pin
       at its inner end (abstract pins shortened there)
     - every port reaches into the lane's cover: 17,525 router markers
       (7,107 shorts on M3, 5,314 on M5); after repair at global route
       setup -196.5 (swp_clk) and -289.6 (xbar_clk); sign-off's
       extraction then stops with ODB-0390 at ``lane_rst_n_3``; not used
   * - top R9
     - R7's ports on lane R7's views, with the ECO stage
     - flow final setup +22.4 / +13.4, hold +58.3 at SS; hold cells 16.1%
       of the cell area: repair at 10 ps of margin padded 48 ends with
       8,391 cells (design review R32)
   * - top R10
     - abstract pins and cover one unit short of the lane's edge, ports
       with the pins' whole shapes, ``lane_rst_n`` ports 48 nm, hold
       margins 10, 5 and 3 ps
     - global route 9 edges over the reserve, none short of tracks; router
       markers 6,094, then 5,451 after the ECO; flow final setup swp_clk
       +27.3, xbar_clk +23.3, hold +9.7 at FF; 40,308 cells, 4,530.6
       um\ :sup:`2`, hold cells 6,590 (12.0%); sign-off below

Global route
------------

The regions that held the two xbar register stages kept every other cell
out of their rows. The repair buffers of the 512 wires into and out of the
second stage therefore stood at its west edge, where the rows were 0.72 full
against 0.1 to 0.2 inside the region, and all 56 gcells over capacity lay in
the two gcell columns there, at x = 344.85 to 345.99 um. The regions now hold
the registers through global placement only. The 6 edges left were one
track over the reserve with free tracks: 4 on M6 at the edges of the first
history column, which M6 alone crosses, and 1 each on M3 and M7 where the
spine meets the first channel. With M6's reserve dropped, 3 (R7) to 9 (R10)
edges stay one track over the reserve and none is short of tracks, which the
stage now takes as its bar:

.. code-block:: text

   global route: 9 gcell edges over the reserve, each with free tracks, and none short of tracks

Dropping the reserve over the compressor block alone, by region
adjustments, cut capacity elsewhere instead (496 tracks over on 163 edges)
and is not used.

Detailed route
--------------

The router's markers lie at the register files' M4 pin edges, as on R5:

.. code-block:: text

   Violations left: 2148 Metal Spacing on M4, 661 Lef58EolKeepOut on M4, 633 Short on M4,
   532 Short on M6, 440 Lef58SpacingEndOfLine on M4, 312 Lef58EolKeepOut on M5, ...
   [WARNING DRT-9910] 6094 violations are left after 4 rounds; this layout does not close.

The register file's abstract puts its 210 signal pins (24 x 24 nm, at x = 0
to 0.024 um) beside its own M4 supply stripes, which start at x = 0.048 um:
105 of the pins lie within 36 nm in y of a stripe, 78 of them touching one.
Any wire that ends on such a pin breaks the M4 end-of-line or spacing rules
against the stripe, from whichever side or layer it comes.

Ports over the lane pins
------------------------

Each cluster port lay on the die edge with exactly the shape of its lane
pin. The sign-off's extraction takes that as a port wholly inside an
instance's pin and stops (ODB-0420), so no timing check of the top had run
on R5 or R7. A port one unit longer than the pin at its inner end (R8)
reaches the lane's cover, which the router marks as a short at every port,
and repair at global route then lost about 290 ps on xbar_clk. The lane's
abstract now gives each tap-edge pin, and the M3 and M5 cover, one unit
short of the lane's edge instead, and the ports keep the pins' whole
shapes from the layout. ``lane_rst_n`` also has a wire, to the APB block's
reset observer, which lands on the pin, and a wire inside both the port and
the pin stopped the extraction with ODB-0390, so its port covers only the
pin's last 48 nm. A sign-off trial on R8's layout with its DEF and abstract
edited to this form extracted every corner and timed the top.

Sign-off of top R11
-------------------

The whole sign-off run on R11 was cut short by mistake after its first
checks and finished in two runs with ``--only`` (``parasitics``, ``slack``,
``electrical``, ``corners`` and ``power`` in one, the timing, clock, DRC and
drop checks in the other). Every check ran once on R11; the verdict lines
below come from those runs, and "pending" rows are those that the run asks
to be removed, since nothing fails under them any more.

.. code-block:: text

   PASS  size, design, bench, coverage, mutants, gatesim, equiv, rtl, structure,
         crossings, placement, macros, grid, antenna, corners, power, ir, slack
         (each but size, design, bench, coverage and mutants then asks for its
         stale pending row to be removed)
   figures: power_mw=68.942 period_ns=1.176 setup_slack_ns=0.023899 hold_slack_ns=0.007585
   OPEN  parasitics   12352 of 48819 loaded nets have no or partial parasitics: lane_clk_0 ...
   OPEN  electrical   port_buffers: 12346 ports meet logic with no buffer or pad between:
                      lane_rst_n_3, lane_rst_n_7, strobe_0 ...
   OPEN  routing      4 of 38 items passed (5,075 markers, 4,975 in the compressor block)
   OPEN  lvs          143 shorts: VDD to VSS to _05113_ to _05116_, lane_clk_3 to lane_rst_n_3,
                      lane_rst_n_0 to net12188 ...
   OPEN  drc          3 of 12 items passed: 108 M5.S.2, 59 V5.S.1-2-3, 38 M6.S.2, 10 V6.S.1-2-3,
                      8 M4.S.2, 5 V4.S.1-2-3, 4 M6.S.1, 3 M6.AUX.3, 2 M7.S.2
   drop: VDD 1.78%, VSS 1.89% (12.4 and 13.2 mV at 0.7 V)

The timing audits behind ``clocks``, ``sdc``, ``constrained`` and
``exceptions`` had not ended after sign-off's 60-minute time-out (4,364 s
into the second run), so those four checks are not judged on R11; the
shift mode's 12,296 port budgets on ``scan_clk`` make the timer's work grow
with their square (:doc:`ci_time`). The top's configuration now sets
``patience = 3``. ``levels``, ``goals`` and ``record`` want a single whole
run and are not judged either.

The 12,352 nets without parasitics are the cluster nets, whose ports lie on
their lane pins with no wire between. The ports that the electrical check
lists are the same cluster ports, which the lane buffers on its side of each
pin, and ``lane_rst_n_3`` and ``lane_rst_n_7``, whose branch to the APB
block's reset observer has no buffer. The DRC and LVS faults lie in the pin
channels of the register files (x = 395 to 425 um), at the west and east
edges where M6 ports meet the core M6 stripes (M6.S.1, M6.AUX.3), and at the
``lane_rst_n`` pins. At lane 3 the merged GDS shows the cause of
``lane_clk_3 to lane_rst_n_3``: the router reaches the 48 nm port from below,
with two V4 vias and an M4 wire at y = 169.488 to 169.512 um inside the
lane's M4 cover, and that M4 overlaps the M4 pad of the lane's own V3 via on
``lane_clk`` at x = 327.841 to 327.881 um. The other ``lane_rst_n`` shorts
have not been traced one by one.

Flat timing of both netlists with sign-off's parasitics (``make
targets-flat``) meets setup and hold in func mode at SS, TT and FF (hold
+26.4 ps at SS and +7.5 ps at FF on swp_clk). In shift mode it first missed
hold on every D pin that a tap or strobe reaches (9,706 ends at SS, worst
-54.9 ps at ``u_lane_4/u_capture.g_shadow[6].word[62]``): the lane's shift
constraints take ``tap`` and ``strobe`` as asynchronous, since ``scan_en``
deselects those D pins (design review R30), but the flat script drops the
lane's port exceptions. It now gives that hold exception end to end in shift
mode. Shift mode then meets hold at SS (+26.1 ps) and misses it at TT on
four ``xbar_out`` ports by up to 1.5 ps and at FF on 58 ends by up to 12.9
ps: ``apb_prdata`` (32), ``xbar_out`` (21), ``scan_out``, ``apb_pslverr``,
``apb_pready`` and two scan inputs into lanes 0 and 4. The top's own
sign-off meets hold at SS and FF in shift mode (+7.6 ps); flat timing counts
the port budgets from the mean ``scan_clk`` arrival over both levels'
registers, the top's sign-off over the top's own. These misses are not
traced further.

.. code-block:: text

   flat timing, shift mode, typical corner, propagated clocks
   scan_clk         5544.6        0.0      0       -1.5       -3.3      4
   flat timing, shift mode, fast corner, propagated clocks
   scan_clk         5833.1        0.0      0      -12.9     -346.9     58
   scan_clk  min  -12.9  apb_pslverr
