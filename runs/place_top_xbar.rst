Top floorplan and the pass-through registers
============================================

The top is four lanes plus a 99.36 um compressor block wide and two lane
rows plus a 20.52 um spine high. The spine height comes from its wiring:
about 520 west-to-east wires on M4 and M6 (20.8 and 15.6 tracks per um) use
70% of the tracks in 20.52 um. The compressor block holds five
register-file columns of 8.36 um, two capture buffers of 16.72 um and four
pin channels of 5.99 um. Runs P3 and P4 used the lanes of P2 (422.496 x
165.24 um), and P7 those of P6 (484.704 x 165.24 um). In P7 the top's cells
and SRAMs fill 50.2% of the area outside the lanes after placement, short of
the 52% target. The area outside the lanes is set by the spine and the
compressor block, which the macros fill, so the figure can rise only with
the top's own logic.

Three problems were met while the floorplan was brought up.

West ports. The 386 ports on the west edge (APB, sweep clock, scan and
``xbar_in``) must fit the 18.5 um of edge between the lane rows. At every
second track of M4 and M6 there are only 336 places, so the pins
take every track there.

Rails beside the macros. The power grid leaves 1.08 um around each SRAM,
and rows cut at the same distance left the last M2 rail above and below each
column without a strap (12 rails). Rows now stop 1.35 um from a
macro's top and bottom, and the warning is gone.

Pass-through registers. Both ``xbar_pipe`` stages are held by regions in
the spine, the first 104 to 116 um from the west edge and the second in the
12 um west of the compressor block. In run P3 the registers were found
anywhere from 83 to 222 um and 162 to 332 um. The scan swap replaces each
flop by a new instance and had dropped its group, so the regions held
nothing. The swap now adds the new flop to the group of the old one.

.. code-block:: text

   P3  first 256 82.836 221.886     second 256 162.378 331.668
   P4  first 256 104.004 114.102    second 256 311.148 321.786

.. list-table::
   :header-rows: 1

   * - figure
     - P3 (registers free)
     - P4 (registers in their regions)
   * - xbar_clk setup WNS / TNS (ps)
     - +75 / 0
     - -23 / -31
   * - swp_clk setup WNS (ps)
     - +87
     - +93
   * - top cell area (um2)
     - 3,780
     - 3,745

With the registers where the plan puts them, the output segment from the
second stage to ``xbar_out`` misses by 23 ps. The
segment crosses the 100 um compressor block above the SRAMs, where no
buffer can stand, and its arrival at the port is 493 ps against 470 ps
(500 ps output delay and 30 ps of uncertainty from 1,000 ps).

.. code-block:: text

   u_xbar_pipe.xbar_out[137]$_SDFF_PP0_/QN    70.33
   rebuffer2308/Y (BUFx3)                     344.57   slew 145 ps
   xbar_out[137] (out)                        492.91
   slack (VIOLATED)                           -22.91

This is within the 5% allowed at this step. The estimate uses one average
wire for every layer, and the segment is a candidate for M7 once global
routing gives parasitics by layer.

The worst swp_clk path runs from ``u_compressor.u_capture.drain_buffer_q``
through 25 stages, most of them the carry chain of an AND ladder, to
``drain_address_q[7]``, with 93 ps to spare.

Timing-driven global placement grew the top cells by 30 to 36% (2,522 to
3,326 um2 in P7), mostly buffers on the wires between lane pins, spine and
macro channels, and about 1,400 tie cells hold constant SRAM inputs, one
for each pin. Both are counted in the utilization.

Run P7 placed the later netlists on the wider outline, with the regions in
place. The second stage then sits 100 um from the east edge as before, and
the output segment arrives at 404 ps, 66 ps early. The difference from P4 is
in the repair's buffering of these nets, so the segment stays one to watch
at global routing.

.. list-table::
   :header-rows: 1

   * - figure
     - P4
     - P7
   * - die (um)
     - 422.496 x 165.24
     - 484.704 x 165.24
   * - utilization (plan's definition)
     - 52.8%
     - 50.2%
   * - swp_clk setup WNS (ps)
     - +93
     - +195
   * - xbar_clk setup WNS (ps)
     - -23
     - +66

In P7 the worst swp_clk path is the match loop, from
``u_compressor.u_history.chain_position[3]`` to
``u_compressor.u_match.match_length[1]`` (20 cells), with 195 ps to spare.
In P8, on a later top netlist, it is the carry of the sweeper's 32-bit
snapshot counter (``u_sweeper.snapshot_count[4]`` to ``[31]``, 16 cells),
with 158 ps, and utilization is 48.7%.
