Lane clock tree and the tap hold
================================

The tap and strobe inputs change 300 ps after ``lane_clk`` at the pin, and
the shadow flops capture them on the same edge. The lane_clk tree must
therefore reach the shadows in less than 300 ps at the slow corner, less the
hold time and uncertainty, or every one of the 1,536 tap bits needs delay
cells. The plan aims at about 250 ps (design review finding R10).

Both trees were built on the detailed placement of run P6 and timed at the
three corners in both modes, with clock wires estimated as M5.

C1, stock leaves
----------------

The first tree used clusters of 30 sinks, the libraries' leaf slew (33 ps)
and buffers from BUFx4 up. It had eight levels on lane_clk and reached the
shadows at up to 410 ps at the slow corner.

.. code-block:: text

   lane_clk (in)                              22.47
   clkbuf_0_lane_clk/Y (BUFx16f)              78.10
   clkbuf_leaf_0_lane_clk/Y (BUFx8)          109.23
   _18556_/Y (OA222x2, the clock mux)        159.44
   ...
   u_capture.g_shadow[16].u_gate.u_icg/GCLK   304.99
   clkbuf_0__05578_/Y (BUFx16f)              346.90
   clkbuf_leaf_10__05578_/Y (BUFx4)          409.77

Hold repair then needed 4,388 buffers and stopped at its limit with the
taps still 90 ps short. Two parts of the tree were avoidable. The clock mux
stood 30 um from the ``lane_clk`` pin, and the tree builder put a root and a
leaf buffer on the net between them, 60 ps on every sink. Below each shadow
word's clock gate, 64 flops sat behind two levels of small buffers, because
the leaves were limited to 30 sinks at 33 ps.

C2, mux at the pin and wide leaves
----------------------------------

The clock tree stage now moves the mux beside the ``lane_clk`` pin and
leaves the short net between them out of the tree. Leaves take up to 64
sinks at 75 ps, built from BUFx12, BUFx16f and BUFx24, so that each gate
drives its word through one buffer. The slowest clock edge at a register
is then about 60 ps at the slow corner, and the routed lane passed
sign-off's limit of 60 ps at the typical corner.

.. list-table::
   :header-rows: 1

   * - figure
     - C1
     - C2
   * - lane_clk latency at SS, ps (derates included)
     - 311 to 410
     - 210 to 270
   * - lane_clk latency at TT and FF, ps
     - 221 to 291, 169 to 225
     - 148 to 194, 114 to 152
   * - swp_clk latency at SS, ps
     - 192 to 248
     - 178 to 223
   * - tree buffers (lane_clk, swp_clk)
     - 390, 328
     - 168, 123
   * - tap hold at SS before repair, ps
     - -107
     - +39

With C2 the taps meet hold at every corner without delay cells, as the plan
intended, and the margin of about 40 ps matches its estimate.

Hold that remains
-----------------

After C2 the hold misses before repair come from the constraints, not from
the tree:

* ``wp_hit`` at every corner, by 20 to 26 ps, because the cluster captures
  the hits later than the lane's tree.
* ``rb_load`` and ``rb_start`` at the fast corner, by up to 58 ps at 1,117
  chain registers. Their -70 ps input delay is the same at every corner,
  while the lane's swp_clk tree shrinks to about 95 ps at FF. At the slow
  corner the same paths have 54 ps of setup slack, so a delay that would
  mend FF cannot be placed at the port.
* In shift mode, the tap inputs at the shadow D pins by up to 43 ps, and
  ``rb_data`` by up to 63 ps. Both trees run on ``scan_clk`` there, and the
  lane_clk tree comes through the ``scan_clk`` pin on the spine edge and the
  mux at the north edge, about 110 ps after the swp_clk tree. The shadows
  sit at the late end of the mean that the shift budgets count from.

Hold repair with delay cells (HB1 to HB4, which resizing may not use)
mended all of these by global routing. The tap D pins are not selected
while ``scan_en`` is 1, so the shift-mode tap checks could be cut from hold
repair by an exception in the shift constraints. The ``rb_load`` and
``rb_start`` minimum could scale with the corner as the ``wp_hit``
requirement does. Either would lower the hold-buffer share, which the routed
runs record.

Skew and hold after extraction are recorded in :doc:`route_lane`.
