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

The router's markers lie at the register files' M4 pin edges, as on R5.

The router stopped after four rounds with 6,094 markers: 2,148 M4
spacing, 661 M4 end-of-line keep-out, 633 M4 shorts, 532 M6 shorts, 440 M4
end-of-line spacing and 312 M5 end-of-line keep-out among them (log excerpt
in ``tools/logs/route_top_outline_detail.txt``).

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

Top R12 to R16
--------------

These runs start again from the floorplan of F2g and fix what sign-off's
reports of R11 showed (design review R34 to R36). Each was judged at global
route before detailed routing.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - outcome
   * - R12, first try
     - cluster nets kept from repair before global placement, with a buffer
       for the reset observer; west and east ports placed after the power
       grid; ``wp_hit`` bounds from lane R7
     - the pin placer assigned the east ports anew (I/O wire length 55,681
       um against 113,529 um on R11), and global route had 154 gcell edges
       short of tracks at the spine's east end; stopped there
   * - R12
     - ports placed before the grid again, with a band around each M6 stripe
       pair left out at both edges
     - global route 2 tracks over the reserve, none short; 5,882 router
       markers after the ECO, none at the west or east edge; 20 on the
       ``lane_rst_n`` nets (north: an M4 jog inside the lane's cover; south:
       via pads outside the die); ``make check-cluster-nets`` 0 of 12,360
   * - R13
     - north ``lane_rst_n`` port 96 nm deep, to take the M6 track 72 nm in;
       shift-mode output hold and input setup counted from the block's mean
       ``scan_clk`` arrival (18.5 to 19.8 ps later than the top's)
     - the same 20 ``lane_rst_n`` markers; 5,978 router markers
   * - R14
     - ``lane_rst_n`` port as a piece of M6 wire over the pin in the lane's
       M6 window
     - no marker on ``lane_rst_n``; 4,980 router markers, all in the spine's
       east end and the register files' channels; DRC 7 rules, all in the
       channels; sign-off slack fails: setup -9.8 ps on ``xbar_out[6]``
       (func, SS, 10 ends), since the hold cells for the later mean sit on
       paths that also carry the 1 GHz stage (flow: xbar_clk -24.3 ps), and
       hold -2.4 ps at FF on a capture buffer input; hold buffers 6.77%
   * - R15
     - ``xbar_out`` keeps the top's own mean for its shift-mode hold
     - flow final setup +70.3 ps (xbar_clk) and +45.2 ps (swp_clk) at SS;
       sign-off hold -2.8 ps at FF on three SRAM data inputs, where the
       flow's own extraction read them met; flat shift hold misses on 178
       ``xbar_out`` ports at SS (-25.7 ps), since the ECO took back their
       hold cells against the top's mean
   * - R16
     - the ECO repairs hold with 5 ps of margin
     - sign-off slack met in both modes at SS, TT and FF; see below

Top R16 is the current top. Its sign-off run covered every check but the
function checks, which do not read the layout, and the four timing audits
(flow at commit 56dfad5, sign-off 1.6d, run with ``--record``):

.. code-block:: text

   PASS  placement, size, structure, grid, equiv, macros, rtl, crossings,
         gatesim, corners, power, ir, slack (42 of 42 items)
   OPEN  parasitics   12352 of 50192 loaded nets have no or partial parasitics
   OPEN  electrical   port_buffers: 12352 ports meet logic with no buffer
   OPEN  routing      4 of 39 items passed
   OPEN  lvs          222 shorts: VDD to VSS to _05113_ to _05116_, ...
   OPEN  drc          3 of 10 items passed
   figures: die_area_um2=76986 cell_area_um2=4218.4 wire_length_um=5.0796e+05
            power_mw=69.337 period_ns=1.176 setup_slack_ns=0.042999
            hold_slack_ns=0.001206

Setup is +43.0 ps (func, SS) and hold +1.2 ps (FF) at sign-off. Power is
69.3 mW at TT, 51.3 mW of it the macros' stated figures. Drop is 1.76% on
VDD and 1.89% on VSS against 2.4%. The router's checker finds 6,072 markers:
5,936 in the register files' pin channels, 122 in the spine's east end,
where the ECO's router stopped after two starts, 14 elsewhere, none at the
die's edges and none on a cluster net. DRC fails 7 rules, all in the pin
channels. ``make check-cluster-nets`` passes (0 of 12,360), and so does the
floorplan check on the scan-stitched placement.

The target scripts on R16 give: utilization 51.9% at the scan swap, hold
buffers 5.57% of the cell area (2,873), SLVT 15.36%, 35,381 cells with taps,
swp_clk 551.1 ps mean with 34.9 ps skew over both levels, lane_clk 277.5 ps
over both levels, and xbar_clk 384.4 ps (missed, 350 ps). Flat timing of
lane R7 and top R16 with sign-off's parasitics meets func mode at SS, TT and
FF (hold +1.6 ps at FF on swp_clk) and shift mode at SS (+21.9 ps) and TT
(+11.6 ps), and misses shift hold at FF on 116 ends by up to 10.1 ps (115
``axis_tdata``, one ``xbar_out``):

.. code-block:: text

   flat timing, shift mode, fast corner, propagated clocks
   scan_clk         5857.4        0.0      0      -10.1     -478.3    116
   scan_clk  min  -10.1  axis_tdata[107]

The top's constraints make its shift output hold 19.8 ps harder at FF for
the lanes' later registers, a figure measured on R11, where the block's
mean ``scan_clk`` arrival lay 19.8 ps after the top's own (298.2 ps). On
R16 the top's own mean is 282.9 ps and the block's 316.9 ps, 34.0 ps apart,
so the figure no longer covers the lag. A lag computed in the constraints
from the lane pins' clock arrival would follow the layout; it is not built.

Synthesis reads the top's func constraints, and commit bfcbd3a changed
them (the ``wp_hit`` bounds from lane R7). Synthesis before that change gives
13,755 cells by sign-off's count, and with it 13,757; three runs at the
current constraints gave the same netlist byte for byte, and a run with the
constraints of the commit before bfcbd3a gave the older netlist byte for
byte. R16 starts from the netlist of the current constraints, and sign-off's
size and equivalence checks of R16 read it and pass. The two counts come
from that change of the constraints, not from a synthesis that varies from
run to run.

Timing audits
-------------

With ``patience = 5`` the timing audits of top R11 ended after 234 minutes
and pass: clocks 16 of 17, exceptions 3 of 4, constrained 19 of 20 and sdc
31 of 32 items, where the one item left in each is the pending row that
nothing fails under any more. The audits have not been run on R16, whose
shift-mode constraints differ from R11's in the lanes' lag on the output
hold and input setup budgets, and whose layout differs; a run on R14 was
stopped after 108 minutes for lack of time.

.. code-block:: text

   FAIL  clocks       16 of 17 items passed, 14056 s
           fail pending/*: nothing fails under the pending row sce_top:clocks: remove the row
   FAIL  constrained  19 of 20 items passed, 14058 s
           note: timed by set_max_delay alone, with no port budget: apb_rst_n, lane_rst_n_0, ...
   figures: timed_endpoints=33208 exceptions=22 excepted_endpoints=1272 max_delays_ns=9.7801

The release run of commit aa0e617 ran the timing audits on R16, and they
pass in 8,888 s: clocks 16 of 16, exceptions 3 of 3, constrained 19 of 19
and sdc 31 of 31 (run record Release 1.0).

Top R17
-------

R16's clock tree log gives the lanes' ``scan_clk`` pins at 283.5 to 284.3
ps against their target of 219.1 ps at SS: the branch through the spine can
only add delay, so in shift mode the lanes' registers (563.8 ps, pin arrival
plus the lane's 279.9 ps) clocked 49.6 ps after the top's (514.2 ps), and
the block's mean arrival lay 34.0 ps after the top's own at FF (design
review R37). R17 is R16's flow with one change in the clock tree stage
(commit 0316f9d): delay buffers on the test input of the top's three clock
muxes, which carries ``scan_clk`` in shift mode alone, to the count that
brings the top's registers nearest the lanes'. Two buffers put them at
557.2 ps. Everything before the clock tree stage is R16's. A second build
of commit 0316f9d's flow from the floorplan gave the same final DEF and
netlist byte for byte.

The flow's final report at SS gives setup +32.0 ps (swp_clk) and +27.0 ps
(xbar_clk) against R16's +41.4 and +31.7 ps, and its hold buffers fall from
2,873 to 2,202. Sign-off without the function checks and the timing audits,
in three runs on the same database (flow at commit 0316f9d, sign-off 1.6d):

.. code-block:: text

   PASS  slack (42 of 42), corners, power, ir, placement, size, structure,
         grid, equiv, rtl, crossings, macros, gatesim
   OPEN  parasitics   12352 of 51098 loaded nets have no or partial parasitics
   OPEN  electrical   port_buffers: 12352 ports meet logic with no buffer or pad between
   OPEN  routing      4 of 41 items passed
   OPEN  lvs          245 shorts: VDD to VSS to _05113_ to _05116_, _03550_ to net6650, ...
   OPEN  drc          3 of 10 items passed
   figures: power_mw=100.44 period_ns=1.176 setup_slack_ns=0.041382 hold_slack_ns=0.010763
            die_area_um2=76986 cell_area_um2=4205.2 wire_length_um=5.1176e+05

Setup is +41.4 ps and hold +10.8 ps at sign-off (R16: +43.0 and +1.2 ps).
Power is 100.4 mW: these runs find the lane's own sign-off run and count
each lane with its 3.93 mW, where R16's run, made in a folder without it,
counted the lanes at what their timing model states, which is nothing. Drop
passes. The router's checker finds 6,195 markers, 6,045 in the register
files' pin channels (x = 385 to 435 um), 145 in the spine's east end and 5
elsewhere; DRC fails the same 7 rules in the channels (22 M4.S.2, 132
M5.S.2, 160 M6.S.2, 6 M7.S.2, 11 V4, 121 V5 and 26 V6 spacing); LVS finds
245 shorts. The figures are recorded with ``--record``.

The target scripts on R17 give utilization 51.9%, hold buffers 4.33% of the
cell area, SLVT 12.35%, 36,296 cells with taps, swp_clk 552.9 ps mean with
35.1 ps skew over both levels, and xbar_clk 386.1 ps (missed, 350 ps). Flat
timing of lane R7 and top R17 with sign-off's parasitics meets both modes
at SS, TT and FF:

.. code-block:: text

   flat timing, func mode, slow corner:   swp_clk setup +40.4, hold +26.4; xbar_clk +28.5, +37.7
   flat timing, func mode, fast corner:   swp_clk hold +7.6; xbar_clk +14.8; apb_clk +14.4
   flat timing, shift mode, slow corner:  scan_clk hold +26.4
   flat timing, shift mode, typical:      scan_clk hold +15.2
   flat timing, shift mode, fast corner:  scan_clk hold +7.6

The timing audits and the function checks have not been run on R17. The
function checks read the RTL and bench alone, which R17 leaves as they are.

Top R18 to R20: the xbar_clk tree
---------------------------------

On R17 the target scripts give xbar_clk 386.1 ps at SS against the plan's
350 ps. The tree stage's own estimate is 367.5 ps: the RVT clock mux, six
levels of RVT buffers and the port buffer. Three runs change only the clock
tree stage and start from R17's placement.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - R18
     - xbar_clk's buffers, clock mux and port buffer take the SLVT cell of
       the same size after the tree is built (25 cells); the top's three
       muxes keep one delay chain on their ``scan_clk`` input
     - xbar_clk 244.6 ps after the tree stage; in shift mode the xbar
       registers clock about 250 ps before the swp_clk registers, and hold
       repair pads the ports and chains between them: 3,309 hold buffers
       at global route (6.1%), 3,748 in the final database (6.7%), flow
       final setup -1.6 ps on xbar_clk; the ECO's router left 100,645
       markers; not used
   * - R19
     - as R18, and each mux gets a delay chain of its own that brings its
       registers nearest the lanes' registers in shift mode at SS (14
       buffers on xbar_clk, 14 on apb_clk, none on swp_clk)
     - the trees meet at SS but part again at FF, where a chain of 14 RVT
       buffers and the trees scale differently: 5,384 hold buffers (9.8%),
       3,079 of them on scan chains and 1,505 on register inputs against
       R17's 729 and 186; 6,000 router markers; not used
   * - R20
     - as R18, and the xbar mux alone takes ``scan_clk`` through delay
       buffers worth the time that the swap gained (122.9 ps, 5 buffers),
       ahead of the common chain, so that shift mode stays as on R17
     - xbar_clk 244.6 ps after the tree stage; the xbar registers at
       370.4 ps in shift mode (255.9 ps without the chain) and the top's
       registers at 556.5 ps against the lanes' 564.0 ps after the common
       chain of two; global route with no edge over the reserve; flow
       final setup +97.2 ps (swp_clk) and +64.7 ps (xbar_clk) at SS, hold
       met at SS, TT and FF; 2,264 hold buffers (4.4%), 34,476 cells and
       5,604 router markers, against R17's 2,202, 36,296 and 5,925

R18's layout run was stopped during its global route stage, which ran to
its end, and was then continued from that database to the end.

The target scripts on R20 (flow at commit c9f3946) give xbar_clk 258.4 ps
mean with 5.2 ps skew, against 350 and 80 ps, so the insertion is met. The
other figures stay near R17's: utilization 51.9%, hold buffers 4.42% of the
cell area (2,264), SLVT 13.81%, 34,476 cells with taps, swp_clk 553.5 ps
mean with 34.6 ps skew over both levels, lane_clk 277.5 ps over both
levels, apb_clk 276.5 ps. Flat timing of lane R7 and top R20 with
sign-off's parasitics meets both modes at SS, TT and FF:

.. code-block:: text

   flat timing, func mode, slow corner:   swp_clk setup +47.7, hold +25.0; xbar_clk +52.9, +33.3
   flat timing, func mode, fast corner:   swp_clk hold +6.0; xbar_clk +13.6; apb_clk +14.6; lane_clk +8.7
   flat timing, shift mode, slow corner:  scan_clk hold +17.5
   flat timing, shift mode, typical:      scan_clk hold +11.3
   flat timing, shift mode, fast corner:  scan_clk hold +5.9

The project's own checks pass on lane R7 and top R20: the scan shift
simulation of both levels (20 chains at the top, 0 errors), the four-state
reset check, the floorplan check of both scan-stitched placements, the
lane's pin buffers and the top's 12,360 cluster nets.

Sign-off of top R20
-------------------

Lane R7 and top R17 were first rebuilt from a clean clone of commit
96dd572 on a new machine, with R17's figures (36,296 cells, 2,202 hold
buffers, 5,925 router markers after the ECO, 6,195 at sign-off), and the
lane's whole sign-off run there gave SIGNOFF PASS (28 checks). The top's
whole sign-off run on that R17 (run with ``--record`` in that clone) gave
SIGNOFF OPEN: 24 checks pass, the four timing audits among them (clocks 16
of 16, exceptions 3 of 3, constrained 19 of 19, sdc 31 of 31, in 12,146 s
on a loaded machine), and only routing, DRC, LVS, parasitics and
electrical fail, each under its pending row:

.. code-block:: text

   SIGNOFF OPEN sce_top (not signed off): 24 passed; open: routing, drc, lvs, parasitics, electrical
   figures: power_mw=100.44 setup_slack_ns=0.041382 hold_slack_ns=0.010763 timed_endpoints=33208
            exceptions=22 excepted_endpoints=1272 max_delays_ns=9.7948

R20 starts from the same lane. The top's whole sign-off run on R20 (flow at commit
c9f3946, sign-off 1.6d, run with ``--record``):

.. code-block:: text

   PASS  placement, size, design, structure, equiv, grid, rtl, crossings,
         bench, coverage, macros, gatesim, slack (42 of 42), corners, power,
         ir, mutants, exceptions (3 of 3), clocks (16 of 16), constrained
         (19 of 19), sdc (31 of 31, 13,165 s), levels, goals
   OPEN  parasitics   12352 of 51098 loaded nets have no or partial parasitics
   OPEN  electrical   port_buffers: 12352 ports meet logic with no buffer or pad between
   OPEN  routing      4 of 39 items passed
   OPEN  lvs          220 shorts: VDD to VSS to _05113_ to _05116_, net2182 to net2200 to net2485, ...
   OPEN  drc          3 of 11 items passed
   figures: power_mw=100.42 setup_slack_ns=0.065623 hold_slack_ns=0.005655 cell_area_um2=4138.1
            timed_endpoints=33208 exceptions=22 excepted_endpoints=1272 max_delays_ns=9.7948
   SIGNOFF OPEN sce_top (not signed off): 24 passed; open: routing, drc, lvs, parasitics, electrical

Setup is +65.6 ps (an output path, func, SS) and hold +5.7 ps (FF). Drop
is 1.75% on VDD and 1.72% on VSS. The router's checker finds 5,811
markers: 5,683 in the register files' pin channels, 119 in the spine's
east end and 9 elsewhere. DRC fails 8 rules on the 157 of 782 windows that
the deck ran on, 334 of 346 markers in the channels and 12 in the spine's
east end (one M2.S.6 corner spacing among them, a rule that R17 did not
break). The parasitics and electrical checks fail as on R16 and R17, on the
12,352 abutted cluster ports, so both stay ``tool:`` rows on sign-off
1.6d. Every failing check stands under its pending row, so the verdict is
SIGNOFF OPEN, and the run's figures are recorded in ``runs/signoff.csv``.

Register-file pin access and pair channels (R21 to R26)
-------------------------------------------------------

Read against the way that each register-file pin is reached, top R20's
router markers have one cause. The abstract puts the M4 pins (24 x 24 nm
at the pin edge) 24 nm from the macro's own 96 nm M4 supply stripes and 76
nm from its M4 obstruction. The router reached 1,420 of the 4,080 routed
signal pins with a via on the pin, whose M4 pad breaks the wide-metal
spacing of both, and padded 817 of them for minimum area into the stripes,
which shorts the pin to the supply. Of the 5,811 markers of R20's sign-off,
4,430 lie within 0.15 um of these pins, and 475 near the
2,660 pins reached on M4 from the channel, which the same abstract allows
(design review R39).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - R21
     - the detailed route starts with an M5 blockage over each register
       file's pin column, from its pin edge to its M4 obstruction
     - every routed pin reached on M4 from the channel (``make
       check-pin-access``: 0 vias on pins, 0 pads into a macro; R20's
       database fails it with 1,420 and 817); the router leaves 807
       markers after its first call (R20: 6,422) and 375 after the ECO
       (R20: 5,604); flow final setup +91.2 ps (swp_clk) and +69.3 ps
       (xbar_clk) at SS, hold +12.4 ps at FF; 34,468 cells, 2,256 hold
       buffers (4.4%)
   * - R22
     - the blockage set before global routing, so that it counts the M5
       tracks taken, and the markers left after the ECO mended on the
       routed wires by a hook of the tool folder
     - 3 tracks over the reserve at global route, each edge with free
       tracks; 864 markers after the first call, 432 after the ECO and 410
       after mending: no gain over R21; not used
   * - R23
     - as R21, and global routing keeps a third of M6 back over the two
       pair channels and 2 um of the columns on each side
     - 597 tracks over the reserve on 500 edges, each with free tracks;
       the detours cost the stage's repair 1,835 s and 6,262 more cells
       (40,621, SLVT 22.3%), and xbar_clk still missed setup by 71.1 ps at
       SS; stopped before detailed routing; not used
   * - R24
     - as R21, and the repair at global route buffers for the Liberty and
       SDC limits alone, not for nets into or over the lanes and macros
     - the stage's repair inserts no buffer (R21: 8,016); 27,216 cells
       (R21: 34,468), 3,019 hold buffers (6.6%), SLVT 8.5%; the router
       leaves 12 markers after its first call and 12 after the ECO; flow
       final setup +107.7 ps (swp_clk) and +104.6 ps (xbar_clk) at SS,
       hold +13.9 ps at FF; sign-off: 3 router markers, DRC and LVS
       pass, 27 scan-enable pins over the slew limit
   * - R25
     - as R24, and the ECO lifts ``scan_en``'s case analysis in every
       scene, repairs the limits on the extracted routes and reads the
       constraints again
     - the repair resizes the one buffer that drove the 27 pins; the
       router leaves 12 markers after the ECO; sign-off: 3 router markers,
       DRC and LVS pass, slew met
   * - R26
     - as R25, and the two capture buffers one M4 track apart (the top
       rebuilt from its floorplan)
     - 1 track over the reserve at global route, each edge with free
       tracks; the router leaves 9 markers after the ECO; flow final setup
       +63.4 ps (swp_clk) and +63.1 ps (xbar_clk) at SS, hold +13.5 ps at
       FF; 24,928 cells, 2,136 hold buffers (5.10%), SLVT 2.87%; sign-off:
       no router marker, DRC and LVS pass; the current top

R21's sign-off (``--only routing,lvs,drc``, flow at commit 617d66d) gives
399 router markers (R20: 5,811), 334 of them in the first pair channel
(x = 395.5 to 404 um), 31 over the abutment of the first two register-file
columns, 15 in the second pair channel and 19 elsewhere; LVS 116 shorts,
none between the supplies (R20: 220); DRC 74 markers of 6 rules on the 157
of 782 windows that the deck ran (2 M4.S.2, 8 M5.S.2, 36 M6.S.2, 2 M7.S.2,
19 V5 and 7 V6; R20: 346 of 8 rules). A whole run on R21 was started with
``--record`` and stopped after its first 26 checks, once R24 had routed:
the checks that had ended gave the same verdicts as on R20.

The first pair channel's rows held 2,761 cells after R21's routing: 551
of the netlist's, 891 buffers of placement's repair, 117 hold buffers, 5
others, and 1,012 slew and 185 length buffers that the repair at global
route had added (22 and none before it). That repair put 8,016 buffers into 7,519 nets, and said that
7,110 of them were nets into or over blocks whose edges it sharpened
against neighbouring wires, a cure that no limit of the specification
asks for. The channels are the only rows between the register-file
columns, so the buffers landed there, among the macros' own registers,
and their pins and vias took the tracks that the pin nets need. R23's
reserve on M6 left them in place and made the routes longer. R24 keeps the
repairs to the limits: after its routing the same rows hold 1,618 cells
(582 of the netlist's, 886 buffers of placement's repair, 21 slew and 126
hold buffers, 3 of the clock tree), and the second pair channel 1,415
against R21's 2,281.

Sign-off of R24 read 27 scan-enable pins in the capture block at up to
0.340 ns against Liberty's 0.320 ns at SS in both modes, all behind one
buffer (``rebuffer536``). ``scan_en`` is under case analysis in both modes,
so the flow's timer takes its nets for constant and gives them no slew, and
repair leaves them alone; the cures of R21 and before had buffered them by
chance. With the case analysis lifted, the flow's timer reads the same
0.340 ns on R24's database with sign-off's parasitics. Two ECO trials that
kept the case analysis found nothing to repair, one with a tenth of each
slew limit in hand and one with the router's option for ports under case
analysis. R25's ECO lifts the case analysis in every scene, repairs the
limits, and reads the constraints again: it resized that one buffer, and
sign-off's slew check passes (worst 0.295 ns at SS).

The 3 markers left on R24 and R25 lie on one net, at the lowest pin of the
upper capture buffer (``rd_out[0]``, 448.99, 84.83 um). The buffer's M4
obstruction covers the whole macro and that pin lies 48 nm above its
bottom edge, so with the two buffers abutted the pin stands 48 nm from the
lower buffer's obstruction, inside the 72 nm wide-metal spacing, and any
wire on it breaks the rule. R26 stands the buffers one M4 track apart (the
lower one 48 nm lower), which changes the floorplan and so rebuilt the
whole top. Sign-off's router check finds no marker on R26, and DRC and
LVS pass. The 9 markers that the flow's router still reports after the
ECO are 1 nm end-of-line keep-outs on M5 where the ``strobe_N`` ports meet
their lane pins at the die's north and south edges, and the spacing
between the two capture buffers' own M4 obstructions across the 48 nm
gap; sign-off's router check counts neither.

Sign-off of top R24 to R26
--------------------------

The whole sign-off run on R24 (flow at commit 97ea486, sign-off 1.6d, run
with ``--record``, the pending rows then those of R20) gave, before its
timing audits:

.. code-block:: text

   PASS  lock, placement, size, structure, design, grid, crossings, rtl,
         equiv, bench, coverage, macros, slack, corners, gatesim, power, ir,
         mutants
   OPEN  parasitics   12352 loaded nets without parasitics (the cluster ports)
   OPEN  electrical   slew/func/SS and slew/shift/SS: 27 pins over; worst
                      u_compressor.u_capture.write_data_q[1]$_DFF_P_/SE 0.34 ns (at most 0.32);
                      port_buffers: 12352 ports (the cluster ports)
   OPEN  routing      5 of 7 items passed: 2 Metal_Spacing/M4 and 1 Short/M4 on _04729_
   FAIL  lvs          nothing fails under the pending row sce_top:lvs: remove the row
   FAIL  drc          nothing fails under the pending row sce_top:drc: remove the row

Its timing audits then passed, and the run ended:

.. code-block:: text

   PASS  exceptions (3 of 3), clocks (16 of 16), constrained (19 of 19),
         sdc (31 of 31, 12,528 s), levels, goals
   figures: cell_area_um2=3628.6 power_mw=99.668 setup_slack_ns=0.10466
            hold_slack_ns=0.011805 timed_endpoints=33208 exceptions=22
            excepted_endpoints=1272 max_delays_ns=9.7948
   SIGNOFF FAIL sce_top (not signed off): 24 passed; failed: drc, lvs;
         open: routing, parasitics, electrical

It fails only on the drc and lvs rows of R20, under which nothing failed
any more. The four audit figures equal R20's, which ``runs/signoff.csv``
keeps beside R26's figures.

The ``--only`` runs on R25 (flow at commit a474f72: placement, routing,
power, parasitics, electrical, slack, corners, LVS, IR and DRC) gave:
routing 3 markers (the capture-buffer pin), LVS and DRC with nothing under
their rows, electrical open only for the cluster ports' buffers (worst
slew 0.295 ns against 0.320), setup +104.7 ps and hold +11.8 ps, power
99.67 mW, drop 1.74% on VDD and 1.88% on VSS.

Top R26 (flow at commit 58eea69) was checked by two ``--only`` runs, with
the rows for routing, DRC and LVS taken out of ``signoff/pending``. The
first (routing, LVS, DRC, electrical, slack, parasitics, placement and
power) found nothing under the routing row, and LVS and DRC passed. The
second, run with ``--record``, renewed the recorded figures of the checks
that it ran:

.. code-block:: text

   PASS  placement, size, structure, equiv, grid, crossings, rtl, macros,
         routing (6 of 6), gatesim, slack (42 of 42), corners, power, ir
   OPEN  parasitics   12352 of 39737 loaded nets have no or partial parasitics
   OPEN  electrical   port_buffers: 12352 ports meet logic with no buffer or pad between
   N/A   record       9 figures were written to runs/signoff.csv, not compared
   figures: cell_area_um2=3362.9 wire_length_um=482083 power_mw=98.477
            setup_slack_ns=0.06193 hold_slack_ns=0.013271
   SIGNOFF PARTIAL sce_top (not signed off): 14 passed; open: parasitics, electrical

Setup is +61.9 ps (SS) and hold +13.3 ps (FF); drop is 1.74% on VDD and
1.75% on VSS. The timing audits (clocks, sdc, constrained and
exceptions), the function checks (design, bench, coverage, mutants) and
the project checks (levels, goals) have not run on R26: a run of the clocks audit alone was stopped after 15
minutes, since the audits take over three hours on this machine. The
synthesized netlist and the constraints are those of R24, whose whole run
ran them (above), and the recorded figures of the audits (timed
endpoints, exceptions, excepted endpoints, longest path delay) are kept
from the earlier whole runs.

A whole sign-off run on R26 started at commit 37dec66 was stopped before
its timing audits ended. Its first 26 checks gave:

.. code-block:: text

   PASS  lock, placement, size, structure, design, grid, equiv, crossings,
         rtl, bench, macros, coverage, slack, corners, routing, gatesim,
         power, lvs, ir, mutants, drc
   OPEN  parasitics, electrical (the two ``tool:`` rows at the cluster ports)

A second whole run on the same build, at commit 2e3ab1d (whose changes
since 37dec66 are records only) with ``--record``, ran from 11:50 to 14:46
UTC on 2026-12-24:

.. code-block:: text

   PASS  lock, placement, size, structure, design, grid, crossings, rtl,
         equiv, bench, coverage, macros, slack (42 of 42), corners, gatesim,
         routing (6 of 6), power, lvs, mutants, ir, drc (1,222 s)
   PASS  exceptions (3 of 3), clocks (16 of 16), constrained (19 of 19),
         sdc (31 of 31, 10,530 s), levels, goals
   OPEN  parasitics   12352 of 39737 loaded nets have no or partial parasitics
   OPEN  electrical   port_buffers: 12352 ports meet logic with no buffer or pad between
   figures: synth_cells=13757 die_area_um2=76986 cell_area_um2=3362.9
            wire_length_um=4.8208e+05 power_mw=98.477 setup_slack_ns=0.06193
            hold_slack_ns=0.013271 timed_endpoints=33208 exceptions=22
            excepted_endpoints=1272 max_delays_ns=9.7948
   SIGNOFF OPEN sce_top (not signed off): 27 passed; open: parasitics, electrical;
         not applicable: frozen, antenna, rebuilt, faults, record

Every check passes on R26 but the two ``tool:`` rows. The figures that it
wrote to ``runs/signoff.csv`` equal those already recorded there.

The target scripts on R26 (flow at commit 58eea69, with sign-off's R26
parasitics) give utilization 51.9%, hold buffers 5.10% of the cell area
(2,136), SLVT 2.87%, 24,928 cells, swp_clk 553.7 ps mean with 34.5 ps
skew over both levels, xbar_clk 271.2 ps with 2.1 ps skew, apb_clk
272.9 ps, lane_clk 277.5 ps over both levels. Flat timing of lane R7 and
top R26 meets both modes at SS, TT and FF:

.. code-block:: text

   flat timing, func mode, slow corner:   swp_clk setup +47.7, hold +26.4; xbar_clk +60.2, +41.0
   flat timing, func mode, fast corner:   swp_clk hold +7.6; xbar_clk +14.3; apb_clk +13.3; lane_clk +8.7
   flat timing, shift mode, slow corner:  scan_clk hold +26.4
   flat timing, shift mode, typical:      scan_clk hold +15.2
   flat timing, shift mode, fast corner:  scan_clk hold +7.6

The project's own checks pass on lane R7 and top R26 (scan shift of both
levels, four-state reset check, floorplan check, lane pin buffers, cluster
nets, register-file pin access), and ``make views`` rebuilt the views.

Top R27: trial of the link requester fix
----------------------------------------

The bench's run ``reset_window`` fails on the frozen RTL (``tb/README.rst``,
section Misses). R27 takes a fix of the APB block's link requester, which
stays busy for one more ``apb_clk`` cycle after its last byte, and a bench
whose ``reset_edges`` run ends with the reset window sweep. The new
``reset_edges`` run fails once on the frozen RTL (``a read completed
without apb_pslverr returned 00402223, expected cd402223``) and passes on
the fix, and sign-off's bench, coverage and mutants pass at both levels
(top: 26 of 26 bench items, the same surviving mutant as R26). The fix and
the bench change are kept off main: R27 is not used.

Synthesis gave 14,263 cells and 10,367.7 um2 against 13,787 and 10,339.0
for R26, and the same flow then took a different course at the top's
repair stage: 762 endpoints missed hold after the first repair there
(R26: 225), the repair ran many rounds that each left endpoints short of
the hold margin, and moved cells until the worst setup slack fell from +95.5 to +0.1 ps, and the stage ended with
2,772 hold cells (R26: 1,147). Global route and the ECO added more, to
7,021 in all. An ``--only`` sign-off run (no timing audits) passed
placement, size, structure, design, equivalence, grid, rtl, crossings,
macros, routing, gatesim, power, LVS, slack (42 of 42) and corners, with
parasitics and electrical open on their ``tool:`` rows; its DRC was
stopped. The target scripts give:

.. code-block:: text

   PASS utilization top: 52.1% against 52% +/- 1
   MISS hold_share top: 14.67% against under 10%   (7,021 hold buffers, 558.4 of 3,805.2 um2)
   PASS slvt_share top: 8.22% against at most 25%

The flow's final slack is +16.1 ps on swp_clk and +1.6 ps on xbar_clk at
SS (R26: +63.4 and +63.1). The repair stage's log shows where the two runs
part. On R26 the setup repair started from one endpoint inside its
margin (+10.0 ps), sized 9,235 cells, 6,476 of them down, and removed
1,557 buffers, which slowed the short paths before hold repair. On R27 setup was met
from the start (+95.5 ps), and the setup repair's pass ended at +40.4 ps
and was undone, since it ended worse than it began, so the synthesis sizes
reached hold repair as they were. R26's low hold-buffer count therefore rests on that setup
repair, which no step of the flow asks for.

R27b (same RTL) recovers power on paths with slack
(``repair_timing -recover_power 100``) between the setup and the hold
repair. It resized 14,786 cells (7,835 down, 3,480 to another Vt), and the
repair stage then met 565 hold endpoints and added 2,154 hold cells (R27:
2,772). The hold repairs of global route then inserted 2,219 cells and
those of the ECO on extracted wires 2,820, against 76 and 1,122 on R26;
5,550 hold cells remain at the end:

.. code-block:: text

   MISS hold_share top: 12.25% against under 10%   (5,550 hold buffers, 456.1 of 3,724.2 um2)
   flow, final: swp_clk setup +12.2 ps, xbar_clk -0.6 ps (SS); least hold +4.6 ps (shift, FF)
   router: 9 markers after the ECO

``scripts/report_hold_groups.tcl``, run in the place-and-route tool on
each final database, counts the hold cells by the group that each chain
pads. The port buffers and SRAM pins take about as many on R27b as on
R26 (smaller groups are left out below); the growth lies on the
compressor's and collector's own registers:

.. list-table::
   :header-rows: 1

   * - group
     - R26
     - R27b
   * - output port buffers
     - 615
     - 617
   * - SRAM pins, all
     - 351
     - 398
   * - u_compressor.u_history
     - 200
     - 700
   * - u_compressor.u_packer
     - 153
     - 393
   * - u_compressor.u_match
     - 111
     - 303
   * - u_compressor.u_capture
     - 47
     - 300
   * - u_compressor.u_bucket_table
     - 69
     - 204
   * - u_compressor.u_token
     - 16
     - 99
   * - u_collector.u_column_3
     - 19
     - 112
   * - all
     - 2,136
     - 5,550

These are register-to-register paths of swp_clk inside the top. The
flow's clock report on the final parasitics at SS gives the swp_clk tree
over the top's 3,233 registers 512.8 to 528.2 ps (15.4 ps of skew) on R26
and 512.1 to 532.4 ps (20.3 ps) on R27b, which alone does not explain
three times the hold cells. The skew between the launching and capturing
registers of the padded paths, and their data delay before repair, are
the next figures to read, before any repair setting. The global-route
stage also parts: R27b entered it 90.0 ps short on ``xbar_out`` (269
endpoints; R26: 18.4 ps short on 30 endpoints, the capture block's tdata
registers), and its setup repair, whose own estimate reached +25.8 ps, was
undone when full timing found it worse, so that stage's hold repair worked
on the unrepaired netlist. Both trials and the fix stay off main.

