Lane at the die-area outline
============================

The die-area goals (at most 7,000 um\ :sup:`2` a lane and 77,000 um\ :sup:`2`
for the die) need the top to stack its two capture buffers in one column,
168 um tall, which the die reaches only with taller lanes. The lane was laid
out again at 93.744 x 74.52 um (217 steps of 0.432 um by 69 of 1.08 um,
6,985.8 um\ :sup:`2`, core 6,805 um\ :sup:`2`, 53.9% at the scan swap), with
four more changes from reading the first full pass: the narrowed shadow
exceptions (R20), a reachable ``lane_rst_n`` (R21), the hit registers at
their pins (R22), and a flow that reads its constraints again once each
stage's parasitics are set, in place of a hook into the sign-off helper.

Shadow exceptions
-----------------

With the hold false path ending at the chain's D inputs, 1,568 scan paths
out of the shadow are timed in both modes. On R3 they missed by little:

.. code-block:: text

   scan endpoints from shadow: 1568
   u_capture.g_shadow[1].word[30]$_DFF_P_/SI   -0.65 (SS, func and shift)   -1.39 (FF, func and shift)

Hold repair takes them with the rest. On R6 sign-off times 22,432 endpoints,
of which 6,626 lie under an exception (19 exceptions).

wp_hit
------

On R3 the hit register stood about 40 um from its pin and five hold buffers
followed it, 162 ps more than SS needed:

.. code-block:: text

   setup SS  wp_hit[3]  arrival 816.4  required 816.7  slack   +0.2
   hold  SS  wp_hit[1]                                 slack +162.8
   hold  FF  wp_hit[1]                                 slack  +47.6

R4 placed the hit registers at their pins, which took the wire away, but
hold repair on the placement estimates still stacked five hold cells, and
R5 missed setup in the flow by 1.4 ps. R6 adds a step to the routed ECO that
takes back hold cells on these port paths, largest first, while every scene
keeps the 5 ps hold margin. It removed twelve:

.. code-block:: text

   port hold cells: hold8284 leaves wp_hit[3]
   port hold cells: hold3964 leaves wp_hit[3]
   ...

.. list-table::
   :header-rows: 1

   * - ``wp_hit``, flow's extraction, single scene
     - R3
     - R5
     - R6
   * - setup at SS, worst (ps)
     - +0.2
     - -1.4
     - +196.1
   * - hold at SS / TT / FF, worst (ps)
     - +162.8 / - / +47.6
     - +183.4 / +115.4 / +56.7
     - +42.5 / +27.8 / +1.1

The FF hold of 1.1 ps is read against the register nearest the mean in a
session with one scene. The flow's session with all six scenes picks another
reference register and keeps 5 ps there. Sign-off passes it.

The lane's mean lane_clk arrival on R6, which the top's constraints take as
a number: 257.5 ps at SS, 184.8 ps at TT and 144.7 ps at FF (swp_clk 184.0,
131.1 and 102.5 ps).

lane_rst_n
----------

The pin drew an M3 slot between ``lane_clk`` and ``strobe``. The floorplan
moves it to the nearest M5 track in its place in the order, and an M5
neighbour on the next track to a free M3 track:

.. code-block:: text

   lane_rst_n: lane_clk moved from M5 at 46.620 um to M3 at 46.629 um
   lane_rst_n: M5 at x = 46.668 um, M6 window 3.0 x 1.2 um
   lane_rst_n gap: M5 46.584 73.52 46.752 74.52, M6 45.168 73.32 48.168 74.52

Sign-off
--------

The whole sign-off run on R6 (1,484 s) passed all 27 checks in both modes;
the verdict FAIL comes only from the missing run record, which the
recording run writes.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   figures: die_area_um2=6985.8 cell_area_um2=4370.7 power_mw=4.0188 setup_slack_ns=0.012053 hold_slack_ns=0.006571
   FAIL  record       15 of 16 items passed

R5 gave the same figures but for ``wp_hit``. A lane run takes 16 minutes on
four threads (``make lane``), and a whole sign-off run about 25 minutes.

R7: tap inputs asynchronous in shift mode
-----------------------------------------

R6 missed the hold-buffer target (8.71%). On R6's routed database the tap
path into ``u_capture.g_shadow[1].word[50]`` met hold by 207 ps at SS in
func mode with three hold buffers (160 ps at SS) on it; they served only
shift mode, where the taps counted from the mean ``scan_clk`` arrival with
no minimum delay while the shadows clock behind their gates:

.. code-block:: text

   scene          required  arrival   slack     (with the three buffers)
   func_slow        311.85   519.18   207.33
   shift_slow       352.10   474.54   122.44
   shift_typical    256.86   333.22    76.35
   shift_fast       205.65   253.97    48.32

In shift mode ``scan_en`` = 1 deselects every D pin that a tap reaches
(design review R30). R7 first cut hold from ``tap`` and ``strobe`` in shift
mode with a false path alone, which took the hold cells from 5,050 to 1,371.
Sign-off refused that form in its port checks:

.. code-block:: text

   FAIL  constrained  18 of 19 items passed
         fail port_hold: 1537 ports are timed against a clock for setup, with hold cut
         (give an asynchronous one a set_max_delay): strobe, tap[0], tap[1000] ...

The shift constraints now take ``tap`` and ``strobe`` as asynchronous there:
no input delay, ``set_max_delay 3500`` and no hold check. The layout came out
the same from both forms (the same ``6_final.def``, md5
ecf0ccaeb43e9c5b5c7092fd38dfbcb5), four threads as always.

.. code-block:: text

   target scripts on R7's 6_final.def
   1371 hold buffers, 93.0 of 4074.0 um2 of cells
   PASS hold_share lane: 2.28% against under 8%
   PASS slvt_share lane: 0.82% against at most 25%
   REPORT cells lane: 23179 cells (105% of the estimate of 22000)

The abstract of R7 also gives the pins on the tap edge, and the M3 and M5
cover, one database unit short of the lane's edge (design review R31).

The whole sign-off run on R7 with ``--record`` (4,151 s on four jobs beside
the top's runs) passed all 27 checks in both modes:

.. code-block:: text

   PASS  constrained  19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   figures: die_area_um2=6985.8 cell_area_um2=4074 power_mw=3.9269 setup_slack_ns=0.005529
            hold_slack_ns=0.007595 exceptions=21 excepted_endpoints=10468
   SIGNOFF PASS sce_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Setup slack is 6.5 ps less than R6's (+12.1 ps), with the hold cells of the
tap inputs gone from the shadows' D paths.
