Lane sign-off
=============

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
