Runs
====

Each placement run takes a synthesized netlist through the floorplan, the
scan flop swap, global placement and detailed placement. Timing is taken at
the slow corner (SS, 0.63 V, 100 C) after ``estimate_parasitics
-placement``, with ideal clocks, the 5% derates and the specification's
setup uncertainty, from the functional constraints. Slack is in ps.
Utilization follows the plan: cells and taps over the core in the lane, and
top cells, taps and SRAMs over the core less the lane footprints at the top.
Routed runs have a table of their own below.
Figures that involve the SRAMs rest on their typical-only views and are
estimates. Synthesis is recorded in :doc:`synthesis`.

.. list-table::
   :header-rows: 1

   * - run
     - level and outline (um)
     - setup WNS / TNS
     - hold WNS
     - utilization
     - cell area (um2)
     - cells
     - record
   * - P1
     - lane, 80.784 x 66.96
     - lane_clk +174 / 0, swp_clk +57 / 0
     - lane_clk -128, swp_clk -26
     - 60.3%
     - 3,166
     - 16,735
     - :doc:`place_lane_outline`
   * - P2
     - lane, 80.784 x 72.36
     - lane_clk +235 / 0, swp_clk +58 / 0
     - lane_clk -127, swp_clk -22
     - 55.9%
     - 3,174
     - 16,875
     - :doc:`place_lane_outline`
   * - P3
     - top, 422.496 x 165.24
     - swp_clk +87 / 0, xbar_clk +75 / 0, apb_clk +5,070 / 0
     - swp_clk +31, xbar_clk +63
     - 52.7%
     - 3,780
     - 30,739
     - :doc:`place_top_xbar`
   * - P4
     - top, 422.496 x 165.24
     - swp_clk +93 / 0, xbar_clk -23 / -31, apb_clk +5,079 / 0
     - swp_clk +37, xbar_clk +60
     - 52.8%
     - 3,745
     - 31,093
     - :doc:`place_top_xbar`
   * - P5
     - lane, 80.784 x 72.36
     - lane_clk +119 / 0, swp_clk +54 / 0
     - lane_clk -318, swp_clk -37
     - 66.6%
     - 3,784
     - 20,590
     - :doc:`place_lane_outline`
   * - P6
     - lane, 96.336 x 72.36
     - lane_clk +180 / 0, swp_clk +56 / 0
     - lane_clk -321, swp_clk -29
     - 55.9% (53.8% before placement)
     - 3,799
     - 20,763
     - :doc:`place_lane_outline`
   * - P7
     - top, 484.704 x 165.24
     - swp_clk +195 / 0, xbar_clk +66 / 0, apb_clk +4,844 / 0
     - swp_clk +31, xbar_clk +60
     - 50.2%
     - 3,796
     - 31,331
     - :doc:`place_top_xbar`
   * - P8
     - top, 484.704 x 165.24
     - swp_clk +158 / 0, xbar_clk +67 / 0, apb_clk +4,826 / 0
     - swp_clk +32, xbar_clk +60, apb_clk +32
     - 48.7%
     - 3,416
     - 28,820
     - :doc:`place_top_xbar`

P1 to P4 placed the first lane and top RTL, and P5 to P8 the netlists with
six watchpoints. P8 placed a later top netlist (13,780 cells, 3,992
registers) on the lanes of P6, and P6 and P8 are the current state. At the
top, lane_clk slack comes from the lane's timing model (+213 ps in P7 and
P8). Hold is shown for
reference only. The worst lane_clk hold is at the ``wp_hit`` outputs,
whose hold budget counts from the lane's clock tree (430 ps less the mean
arrival), which is still ideal at 0 ps. The swp_clk miss is ``rb_start``
with its -70 ps input delay. Both are left to the clock tree and hold
repair. Cell counts include the taps (about 1,000 in
the lane and 5,000 at the top).

Routed runs of the lane continue from P6's outline with the scan chains
stitched, and are timed in both modes at all three corners. Slack is in ps:
setup WNS / TNS and hold WNS over all clocks, from sign-off (extracted
parasitics, 5% derates) where it was run and from the flow's global route
estimate otherwise. Overflow is the global router's, in tracks over the
adjusted capacity, and DRC is the detailed router's count. Cell area and
cells leave out fill and taps.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - setup WNS / TNS
     - hold WNS
     - overflow
     - DRC
     - cell area (um2)
     - cells
     - hold buffers
     - record
   * - C1
     - clock tree
     - not judged
     - -107 (taps, SS), -90 after repair
     -
     -
     -
     -
     - 4,388, stopped at the limit
     - :doc:`clock_tree_lane`
   * - C2
     - clock tree
     - not judged
     - +39 at the taps (SS)
     -
     -
     -
     -
     -
     - :doc:`clock_tree_lane`
   * - R1
     - GDS, sign-off timing
     - met / 0
     - -11 (shift, SS, 3 endpoints)
     - 842
     - 0
     - 4,296
     - 25,790
     - 6.56%
     - :doc:`route_lane`
   * - R2
     - GDS, sign-off timing
     - +9.5 / 0
     - +11.7
     - 27
     - 0
     - 4,325
     - 26,532
     - 8.02%
     - :doc:`route_lane`
   * - R3
     - GDS, views, whole sign-off
     - +6.6 / 0
     - +9.7
     - 27
     - 0
     - 4,326
     - 26,224
     - 7.68%
     - :doc:`route_lane`
   * - R4
     - GDS (93.744 x 74.52 um)
     - not judged
     - not judged
     -
     -
     -
     -
     -
     - :doc:`route_lane_outline`
   * - R5
     - GDS, views, whole sign-off
     - +12.1 / 0 (flow: ``wp_hit`` -1.4)
     - +6.6
     -
     - 0
     - 4,372
     -
     -
     - :doc:`route_lane_outline`
   * - R6
     - GDS, views, whole sign-off with record
     - +12.1 / 0
     - +6.6
     -
     - 0
     - 4,371
     - 26,820
     - 8.71%
     - :doc:`route_lane_outline`
   * - R7
     - GDS, views, whole sign-off with record
     - +5.5 / 0
     - +7.6
     -
     - 0
     - 4,074
     - 23,179
     - 2.28%
     - :doc:`route_lane_outline`

R7 is the current lane: R6's outline and flow, with ``tap`` and ``strobe``
taken as asynchronous in shift mode, where ``scan_en`` deselects every D pin
that they reach (design review R30). Its hold buffers fall from 5,050
(8.71%) to 1,371 (2.28% of the cell area), and its whole sign-off passes
every check in both modes. R6 passed too but missed the hold-buffer target:
2,436 of its buffers held the tap inputs for shift mode alone.

R3 was the lane before the die-area outline. In its whole sign-off run every check met its
limits, and the verdict is FAIL only because 22 rows of the pending list
(``sce_*``) no longer match a failure of the lane and because
``runs/signoff.csv`` has no row yet. Its figures: lane_clk mean arrival 272
ps at SS (150 ps at FF), swp_clk 188 ps, clock slew 43.8 ps at TT, SLVT
2.04% of cells, 0 DRC markers beyond the stock classes, IR drop 0.25%,
power 4.03 mW.

Routed runs of the top, with the same columns. R1 to R4 of the top are the
global-route trials of :doc:`route_top_channel`.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - setup WNS / TNS
     - hold WNS
     - overflow
     - DRC
     - cell area (um2)
     - cells
     - hold buffers
     - record
   * - top R4
     - global route
     - not judged
     - not judged
     - 14 at 0.25, 2 at 0.10 (``lane_rst_n``)
     -
     -
     -
     -
     - :doc:`route_top_channel`
   * - top R5
     - GDS, whole sign-off (SIGNOFF OPEN)
     - flat func +8.9 / 0 (SS); sign-off timing not run
     - flat func +7.2 (FF), flat shift -305.0 (SS)
     - 2 (``lane_rst_n``)
     - 5,420 router markers; sign-off drc 9 of 12 rules, lvs 119 shorts
     - 4,437
     - 36,948
     - 12.93%
     - :doc:`route_top_detail`, :doc:`signoff_top`, :doc:`flat_timing`
   * - top F2a
     - global route (over capacity)
     - met after repair but lane_clk -15.1 (lane R5 model)
     - met
     - 985 gcells
     -
     -
     -
     -
     - :doc:`floorplan_top_outline`
   * - top F2b
     - repair
     - swp_clk -361.2 / -25,308, xbar_clk -78.6 / -5,685
     - met
     - not routed
     -
     -
     -
     -
     - :doc:`floorplan_top_outline`
   * - top F2c
     - global route (over capacity)
     - not judged
     - not judged
     - 2,047 gcells, 5,281 tracks
     -
     -
     -
     -
     - :doc:`floorplan_top_outline`
   * - top F2d
     - clock tree (stopped)
     - not judged
     - not judged
     -
     -
     -
     -
     -
     - :doc:`floorplan_top_outline`
   * - top F2e
     - global route (over capacity)
     - swp_clk +12.2, xbar_clk +0.7 (SS, after repair)
     - +2.2 (lane_clk, FF)
     - 359 gcells, 373 tracks
     -
     - 3,493
     -
     - 3.65% after repair
     - :doc:`floorplan_top_outline`
   * - top F2f
     - global route (over capacity)
     - as F2e; swp_clk +12.8, xbar_clk +0.6 at 3468b40
     - as F2e
     - 229 gcells, 171 tracks; 355 gcells, 304 tracks at 3468b40
     -
     - 3,493
     -
     - 3.65% after repair
     - :doc:`floorplan_top_outline`

   * - top F2g
     - global route (over capacity)
     - swp_clk +19.1, xbar_clk +0.4 (SS, after repair)
     - +11.6 (apb_clk, FF)
     - 56 gcells, 69 tracks
     -
     - 3,340
     -
     - 4.25% after repair
     - :doc:`floorplan_top_outline`
   * - top F2h
     - global route (over capacity)
     - swp_clk +9.1, xbar_clk +29.8 (SS, after repair)
     - met
     - 48 gcells, 58 tracks
     -
     -
     -
     - 5.59% after repair (xbar_clk tree 366.3 ps)
     - :doc:`floorplan_top_outline`
   * - top R6
     - global route (over the reserve)
     - not judged
     - not judged
     - 6 edges, 1 track each
     -
     -
     -
     -
     - :doc:`route_top_outline`
   * - top R7
     - GDS (lane R6's views)
     - flow final swp_clk +5.1, xbar_clk -22.2
     - flow final met
     - 3 edges over the reserve, none short
     - 6,167 router markers
     -
     -
     -
     - :doc:`route_top_outline`
   * - top R8
     - GDS, not used (ports into the lane's cover)
     - -289.6 after repair at global route
     - not judged
     -
     - 17,525 router markers
     -
     -
     -
     - :doc:`route_top_outline`
   * - top R9
     - GDS, ECO stage
     - flow final +22.4 / +13.4
     - flow final +58.3 (SS)
     -
     - 5,262 router markers
     - 4,729
     - 41,918
     - 16.1%
     - :doc:`route_top_outline`
   * - top R10
     - GDS, whole sign-off (extraction runs)
     - sign-off met in both modes; flow final swp_clk +27.3, xbar_clk +23.3
     - sign-off met; flow final +9.7 (FF)
     - 9 edges over the reserve, none short
     - 5,451 router markers; sign-off routing and drc open, lvs 185 shorts
     - 4,531
     - 40,308
     - 11.98%
     - :doc:`route_top_outline`
   * - top R11
     - GDS, whole sign-off
     - flow final swp_clk +21.4, xbar_clk +5.5
     - flow final -1.0 (shift, FF, one end)
     - 8 edges over the reserve, none short
     - 4,969 router markers
     - 4,116
     - 34,012
     - 4.7%
     - :doc:`route_top_outline`
   * - top R12
     - GDS, ECO stage (first try with ports after the grid stopped at global route: 154 edges short)
     - flow final only
     -
     - 2 tracks over the reserve, none short
     - 5,882 router markers
     -
     -
     -
     - :doc:`route_top_outline`
   * - top R13
     - GDS, ECO stage
     - flow final only
     -
     - 4 tracks over the reserve, none short
     - 5,978 router markers
     -
     -
     -
     - :doc:`route_top_outline`
   * - top R14
     - GDS, sign-off without the function checks
     - sign-off -9.8 / -48.8 (xbar_out, func, SS)
     - sign-off -2.4 (FF)
     - 80 tracks over the reserve, none short
     - 4,980 router markers; sign-off lvs 164 shorts, drc 7 rules
     - 4,258
     - 35,379
     - 6.77%
     - :doc:`route_top_outline`
   * - top R15
     - GDS, sign-off without the function checks
     - sign-off met
     - sign-off -2.8 (FF, three SRAM inputs)
     - 1 track over the reserve, none short
     - 5,874 router markers
     -
     - 33,343
     - 1.77%
     - :doc:`route_top_outline`
   * - top R16
     - GDS, sign-off without the function checks and the timing audits
     - sign-off +43.0 / 0
     - sign-off +1.2 (FF)
     - 1 track over the reserve, none short
     - 5,834 router markers; sign-off routing 6,072, lvs 222 shorts, drc 7 rules
     - 4,218
     - 35,381
     - 5.57%
     - :doc:`route_top_outline`
   * - release 1.0
     - ``make signoff`` from a clean checkout of aa0e617: lane R7 and top
       R16 rebuilt byte for byte, whole sign-off of both levels
     - as R16
     - as R16
     - as R16
     - as R16
     - as R16
     - as R16
     - as R16
     - :doc:`release`
   * - top R17
     - GDS, sign-off without the function checks and the timing audits
     - sign-off +41.4 / 0
     - sign-off +10.8 (FF)
     - 2 tracks over the reserve, none short
     - 5,925 router markers; sign-off routing 6,195, lvs 245 shorts, drc 7 rules
     - 4,205
     - 36,296
     - 4.33%
     - :doc:`route_top_outline`
   * - top R18
     - xbar_clk tree in SLVT; stopped during global route and continued
     - flow -1.6 / -1.6 (xbar_clk)
     - flow met
     - 1 track over the reserve, none short
     - 100,645 router markers after the ECO
     - 4,546
     - 39,563
     - 6.7% (flow)
     - :doc:`route_top_outline`
   * - top R19
     - as R18, each clock mux with its own shift-mode delay chain
     - flow +54.1 / 0
     - flow met
     - 5 tracks over the reserve, none short
     - 6,000 router markers
     - 4,392
     - 38,095
     - 9.8% (flow)
     - :doc:`route_top_outline`
   * - top R20
     - as R18, the xbar mux's shift-mode delay worth the tree's gain
     - sign-off +65.6 / 0
     - sign-off +5.7 (FF)
     - none over the reserve
     - 5,604 router markers; sign-off routing 5,811, lvs 220 shorts, drc 8 rules
     - 4,138
     - 34,476
     - 4.42%
     - :doc:`route_top_outline`
   * - top R21
     - as R20, an M5 blockage over each register file's pin column
     - flow +69.3 / 0 (xbar_clk)
     - flow +12.4 (FF)
     - none over the reserve (R20's global route)
     - 375 router markers; sign-off routing 399, lvs 116 shorts, drc 6 rules (74 markers)
     - 4,138
     - 34,468
     - 4.42%
     - :doc:`route_top_outline`
   * - top R22
     - as R21, the blockage before global routing, markers mended after the ECO
     - not timed
     - not timed
     - 3 tracks over the reserve, none short
     - 410 router markers after mending
     - not measured
     - not measured
     - not measured
     - :doc:`route_top_outline`
   * - top R23
     - as R21, a third of M6 kept back over the pair channels
     - flow -71.1 / -1,902.3 at global route (xbar_clk)
     - flow met
     - 597 tracks over the reserve, none short
     - stopped before detailed routing
     - 4,777 (flow)
     - 40,621
     - 4.8% (flow)
     - :doc:`route_top_outline`
   * - top R24
     - as R21, repairs held to the Liberty and SDC limits
     - flow +104.6 / 0 (xbar_clk)
     - flow +13.9 (FF)
     - none over the reserve
     - 12 router markers; sign-off routing 3, lvs and drc pass; 27 pins over the slew limit
     - 3,629
     - 27,216
     - 6.6% (flow)
     - :doc:`route_top_outline`
   * - top R25
     - as R24, the ECO repairs ``scan_en``'s nets for the slew limit
     - sign-off +104.7 / 0
     - sign-off +11.8 (FF)
     - none over the reserve (R24's global route)
     - 12 router markers; sign-off routing 3, lvs and drc pass
     - 3,629
     - 27,216
     - 6.62%
     - :doc:`route_top_outline`
   * - top R26
     - as R25, the capture buffers one M4 track apart
     - sign-off +61.9 / 0
     - sign-off +13.3 (FF)
     - 1 track over the reserve, none short
     - 9 router markers after the ECO, none at sign-off; lvs and drc pass
     - 3,363
     - 24,928
     - 5.10%
     - :doc:`route_top_outline`
   * - top R27 (trial)
     - as R26, on an RTL whose APB link requester waits one more
       ``apb_clk`` cycle after the last byte
     - flow +1.6 / 0 (xbar_clk)
     - flow +8.6 (shift, SS)
     - 17 tracks over the reserve, none short
     - 9 router markers after the ECO; sign-off routing passes
     - 3,805
     - 30,856
     - 14.67%
     - :doc:`route_top_outline`
   * - top R27b (trial)
     - as R27, with power recovery ahead of the hold repair
     - flow -0.6 / -0.6 (xbar_clk, 1 endpoint)
     - flow +4.6 (shift, FF)
     - not read
     - 9 router markers after the ECO
     - 3,724
     - not counted
     - 12.25%
     - :doc:`route_top_outline`
   * - top R28a (trial)
     - as R27, with the delay cells open to the three hold repairs
     - flow -3.0 / -3.4 (xbar_clk, 2 endpoints)
     - flow +5.9 (shift, FF)
     - not read
     - 9 router markers after the ECO
     - 3,663
     - 28,579
     - 6.82%
     - :doc:`route_top_outline`
   * - top R28b
     - as R27b, with the delay cells open to the three hold repairs
     - sign-off +15.6 / 0 (xbar_clk; swp_clk +27.2)
     - sign-off +13.0 (FF)
     - not read
     - 9 router markers after the ECO, none at sign-off; lvs and drc pass
     - 3,527
     - 27,572
     - 7.19%
     - :doc:`route_top_outline`
   * - top R29
     - as R28b, on the RTL that loads every lane in the start cycle and
       holds the link requesters busy for two cycles after the last byte
     - sign-off +29.7 / 0 (xbar_clk; swp_clk +42.5)
     - sign-off +14.2 (FF)
     - 10 tracks over the reserve, none short; 1 after the repairs'
       reroute
     - 9 router markers after the ECO, none at sign-off; lvs and drc pass
     - 3,277
     - 24,416
     - 3.96%
     - :doc:`route_top_outline`

Top R29 is the current top, on floorplan F2g with the capture buffers one
M4 track apart: the outline of the die-area
goal (454.032 x 169.56 um, 76,986 um\ :sup:`2`, 51.9% top utilization), and
the RTL of commit c42d590. Its whole sign-off run gives SIGNOFF OPEN with
only the two ``tool:`` rows open. Release 1.0 was cut on R16.
R26's whole sign-off run gave SIGNOFF OPEN, with only the two ``tool:``
rows open, and a clean rebuild of commit 2e3ab1d reproduced lane R7 and top
R26 byte for byte (:doc:`rebuild_r26`); a clean rebuild of commit c463372
reproduced lane R7 and top R28b (:doc:`route_top_outline`, section Top
R28), and one of commit e880536 lane R7 and top R29 (section Top R29).
Top R5's flat timing reads the flow's own extraction
of the top, with the shorted wires as they are, and the lane's sign-off
extraction, so its slack figures are not sign-off figures.

The checks that CI runs at the lane's global placement are recorded in
:doc:`ci_lane_checks`.
The constraint check of both levels in both modes, with the lane's
shift-mode model, is recorded in :doc:`check_constraints_shift`.

Run times of P6 and P7 on 8 threads, in seconds:

.. list-table::
   :header-rows: 1

   * - level
     - floorplan
     - scan swap
     - global placement
     - detailed placement
   * - lane
     - 2
     - 1
     - 10
     - 7
   * - top
     - 20
     - 2
     - 14
     - 11

The lane's timing views take 2 to 45 s a corner, and ``make`` from the
netlists to both checked placements and pictures took about 3 minutes. The
early sign-off run took 2.5 minutes on the lane's placed DEF and 18 minutes
on the top's netlist.

The placed designs are drawn in ``images/sce_lane_placed.png`` and
``images/sce_top_placed.png``, without the supply wires.
