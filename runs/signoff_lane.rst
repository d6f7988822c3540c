Lane sign-off
=============

The lane's whole sign-off run on layout R6 (commit 76df920, the outline of
93.744 x 74.52 um) gave SIGNOFF PASS and recorded runs/signoff.csv (2,085 s
on eight cores beside the top's runs):

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       13 of 13 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        1 of 1 items passed
   figures: die_area_um2=6985.8 cell_area_um2=4370.7 power_mw=4.0188 setup_slack_ns=0.012053 hold_slack_ns=0.006571 timed_endpoints=22432 exceptions=19 excepted_endpoints=6626
   SIGNOFF PASS sce_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The IR drop is 0.36% (2.5 mV) against 0.6%, clock slew 43.4 ps at TT, and
the mean lane_clk arrival 256.6 ps at SS, 183.9 ps at TT and 144.0 ps at FF
(swp_clk 182.6, 130.4 and 102.1 ps), which the top's constraints take as
numbers for ``wp_hit``. The bench now holds twelve runs (17 items).

The earlier record below is of layout R3 at the first outline.

The lane's whole sign-off run on layout R3 (commit 2a9f70c) gave SIGNOFF
PASS, with runs/signoff.csv recorded from it. An earlier run on the same
layout failed only because the pending list still named every level.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  ir           2 of 2 items passed
   figures: setup_slack_ns=0.006619 hold_slack_ns=0.009673 power_mw=4.0283
   SIGNOFF PASS sce_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The IR drop is 0.25% (1.76 mV) against the lane's 0.6%, and 21,784 DRC
markers are of the stock classes. Flat timing across the
hierarchy with the routed top, whose route is not closed, is recorded in
:doc:`flat_timing`: inside the lanes it meets the functional mode at SS and
FF.
