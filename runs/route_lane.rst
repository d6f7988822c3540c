Routing the lane
================

Three runs took the lane from the stitched placement through the clock tree
(:doc:`clock_tree_lane`), global and detailed routing, fill, the GDS and the
timing views. Each run timed all six scenes (two modes at the slow, typical
and fast corners) in one session, with each mode's constraints read once per
corner as sign-off reads them. Sign-off was run on every routed lane with
``--only slack,electrical,clocks``, and in full on R3.

R1, first route
---------------

Global routing with the platform's 25% adjustment on every layer ended with
842 tracks of overflow, all of them on the horizontal layers under the tap
pins, where each tap meets its port buffer and seven loads.

The router used 37.97% of M2, 52.19% of M4 and 49.61% of M6, and found
586 gcell edges over the adjusted capacity by 653 tracks, each with free
tracks (log excerpt in ``tools/logs/route_lane_r1.txt``).

Every such edge had free tracks, and detailed routing ended with no
violations after eight passes. Sign-off met setup in both modes and hold in
the functional mode, and found two faults:

.. code-block:: text

   fail hold/shift/SS: -0.011327 ns, tap[1441] to u_capture.g_shadow[22].word[33]$_DFF_P_/D; 3 of 9523 endpoints miss
   fail port_buffers: 3 ports meet logic with no buffer or pad between: lane_clk, tap[1487], tap[73]

Setup repair had rebuffered two tap nets and hung logic on the port beside
its buffer, and the clock mux hung straight on ``lane_clk``. The shift-mode
hold misses were not seen by the flow, which read the tap budgets against
another reference register than sign-off does. The sign-off helper that the
constraints load measures the mean clock arrival over every scene in the
session, and with six scenes it ranked the registers differently.

The GDS of R1 also failed the layout check (every cell off its place),
because the DEF was read at KLayout's default unit of 1 nm and the merged
cell library then changed the unit to 0.25 nm under it. The DEF is now read
at 0.25 nm.

R2 and R3, fixes
----------------

These changes went into R2:

* The net from each port to its buffer is kept from later repairs.
* A BUFx16f is placed at the ``lane_clk`` pin after the tree is built. It
  adds one cell delay to every lane_clk sink.
* The horizontal layers keep 15% of their tracks in reserve and the
  vertical ones 25%. Global routing then ended with 27 tracks of overflow.
* A hold repair on the extracted routes, with incremental routing, follows
  detailed routing.

R2 aimed that repair 15 ps past zero to cover the difference from
sign-off, which passed every timing check but left hold buffers at 8.02% of
the cell area. For R3 the flow narrows the helper's measurement to the
scene being read, so that the flow and sign-off pick the same reference
registers, and the repair aims 5 ps past zero.

.. list-table::
   :header-rows: 1

   * - figure
     - R1
     - R2
     - R3
   * - global route overflow (tracks)
     - 842, 653 after repair
     - 27
     - 27
   * - router violations
     - 0
     - 0
     - 0
   * - hold buffers in the repair after routing
     - none
     - 897
     - 444
   * - standard cells (no fill or taps)
     - 25,790
     - 26,532
     - 26,224
   * - cell area (um2)
     - 4,296
     - 4,325
     - 4,326
   * - hold-buffer share of the cell area
     - 6.56%
     - 8.02%
     - 7.68%
   * - SLVT share of the cells
     - 2.85%
     - 1.71%
     - 2.04%
   * - sign-off setup slack, worst (ps)
     - met
     - +9.5
     - see below
   * - sign-off hold slack, worst (ps)
     - -11.3 (shift, SS)
     - +11.7
     - see below
   * - sign-off port buffers
     - 3 ports bare
     - passed
     - see below

The flow's own timing of R3 on its extraction, in ps (setup WNS and hold
WNS for each clock; TNS is zero where WNS is positive):

.. list-table::
   :header-rows: 1

   * - scene
     - lane_clk
     - swp_clk
     - scan_clk
   * - func, SS
     - +0.2, +40.0
     - -0.4, +26.7
     -
   * - func, TT
     - +192, +24.3
     - +101, +16.0
     -
   * - func, FF
     - +294, +13.3
     - +153, +5.4
     -
   * - shift, SS
     -
     -
     - +5,618, +13.5
   * - shift, TT
     -
     -
     - +5,795, +2.9
   * - shift, FF
     -
     -
     - +5,886, -4.8 (``rb_data``, 35 ps in all)

The flow reads setup 10 to 15 ps worse than sign-off did on R2, and the
last ``rb_data`` holds in shift mode stay for the repair to see at sign-off.

Run times of R3 on four threads, in minutes: floorplan to detailed
placement 1.5, clock tree and repair 4.1, global route and repair 4.0,
detailed route 1.5, hold repair after routing 1.7, fill and hand-off files
1.3, GDS 0.6, and the three timing views 1.6. ``make`` took 21 minutes in
all, with the reports and the picture.

Not checked: the flow's slack against sign-off's on R3 beyond the figures
above, and the top's use of the new views.
