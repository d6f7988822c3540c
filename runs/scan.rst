Scan chains
===========

The chains are stitched by ``flow/scan_stitch.tcl`` after global placement.
It reads ``3_global_place.odb`` and writes ``3_scan_stitch.odb``, ``.def``
and ``.v`` and the chain list ``scan_chains.txt`` to the level's results
folder. Every ``SDFH`` flop is traced from its clock pin through clock gates,
buffers and the test clock multiplexer to one functional clock port, and the
flops of each port form the chains that the Interface (section Scan) assigns.
The reset synchronizers are not scan flops and stay out. A chain never ends
on the first stage of an ``sce_sync``, because that flop samples an
asynchronous signal in functional mode and would drive ``scan_out``.

Each chain is ordered as a fold over strips parallel to the port edge. It
leaves the edge through one half of every strip and returns through the
other, so that both ends lie near ``scan_in`` and ``scan_out``. ``SI`` of the
first flop takes ``scan_in``, every other ``SI`` takes the ``QN`` of the flop
before it, and the port buffer that drove ``scan_out`` from a tie cell now
takes the last ``QN``. ``SE`` stays on the ``scan_en`` tree that the placer
built, and the script stops if an ``SE`` pin does not reach ``scan_en``
through buffers and an even number of inverters. The tree is resized by
``repair_design`` at detailed placement. Because ``SDFH`` has only ``QN``,
a chain of odd length inverts, and the list records this parity.

Results
-------

These figures come from the current global placements of both levels. Chain
wire is the Manhattan length from ``scan_in`` through every flop to
``scan_out``. At the top the lanes lie between the west port edge and the
top's own flops, so the first top flop is about 100 um from the ports.

.. list-table::
   :header-rows: 1

   * - level
     - chain
     - clock root
     - flops
     - inverting
     - chain wire (um)
     - ends from ports (um)
   * - lane
     - 0
     - ``lane_clk``
     - 3,826
     - no
     - 6,342
     - 27, 16
   * - lane
     - 1
     - ``swp_clk``
     - 1,712
     - no
     - 3,561
     - 23, 4
   * - top
     - 16
     - ``swp_clk``
     - 1,615
     - yes
     - 4,047
     - 140, 113
   * - top
     - 17
     - ``swp_clk``
     - 1,616
     - no
     - 4,640
     - 51, 43
   * - top
     - 18
     - ``xbar_clk``
     - 512
     - no
     - 1,595
     - 106, 109
   * - top
     - 19
     - ``apb_clk``
     - 225
     - yes
     - 691
     - 8, 4

The whole design has 48,272 scan flops in 20 chains (8 lanes of 5,538 and
3,968 at the top). Stitching takes about a second at either level.

Fold over the whole region
--------------------------

The first version split the flops of a chain into two halves along the port
edge and went out through one half and back through the other. This works
for an evenly filled region, but the top's swp_clk flops sit in the spine
and in a block at the east end. Chain 16 was given the spine as its outward
half and the east block as its return half, so it ended at the far end of
the die::

  scan stitch: chain 16 on swp_clk, 1615 flops, inverting, 4585 um of chain wire, ends 117 um and 440 um from its ports

The fold now splits every strip into two halves, so each strip is passed
once on the way out and once on the way back, and the last flop lies in the
strip nearest the ports. The strip width was then chosen from three
settings by total chain wire.

.. list-table::
   :header-rows: 1

   * - chain
     - halves of the region: wire, ends (um)
     - halves of each strip: wire, ends (um)
   * - lane 0
     - 5,881, 27 and 10
     - 6,342, 27 and 16
   * - top 16
     - 4,585, 117 and 440
     - 4,047, 140 and 113
   * - top 17
     - 4,964, 104 and 46
     - 4,640, 51 and 43

Detailed placement
------------------

Detailed placement was run in the build folder on the stitched databases to
see the cost of the chains. Slack is the worst setup slack in ps at the
slow corner with ideal clocks and the functional constraints.

.. list-table::
   :header-rows: 1

   * - input
     - lane setup WNS
     - lane ``scan_en`` largest fan-out
     - top setup WNS
     - top ``scan_en`` largest fan-out
   * - not stitched
     - +56.4
     - 64
     - +127.8
     - 46
   * - stitched
     - +52.9
     - 35
     - +91.9
     - 28

The largest fan-out fell because the ``SI`` pins left the ``scan_en`` tree.
With the shift constraints, the worst hold slack at the top is on the link
from ``scan_in[19]`` to the first flop of its chain (-6.7 ps), and in the lane
on ``scan_in[1]`` (+0.01 ps). Both are measured with ideal clocks.

Checks
------

The scan shift simulation (``scripts/scan_shift_sim.py``) writes a testbench
from a stitched netlist and its chain list, and runs it in four states. It
holds ``scan_mode`` and ``scan_en`` at 1 and every functional reset asserted,
and clocks ``scan_clk`` (in the lane also ``swp_clk``) at 100 MHz. A random
stream enters every chain for its length plus 256 shifts. The check fails if
a ``scan_out`` is known before the chain can have filled, differs from the
stream delayed by the chain length and inverted by its parity, or if a flop
of the list does not hold its scan input at the end. The top runs with the
eight lanes as their stitched netlists. The kit's models are RVT only, so LVT
and SLVT cells are simulated with their RVT twins.

The four-state simulation (``scripts/four_state.sv``) runs the RTL of
``sce_top`` from X with every reset asserted for 200 ns and then released,
with all clocks running and the other inputs idle (no strobe, no APB
transfer, ``axis_tready`` low). For 3 us after release it samples every
0.1 ns and fails on any unknown ``axis_tvalid``, ``axis_tlast``,
``apb_pready``, ``apb_pslverr``, ``wp_hit_*`` or lane ``rb_valid``,
``rb_last``, ``rb_ready`` and ``cfg_ack``. It also fails if the registers
did not start unknown.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - time (s)
   * - lane, stitched global placement
     - 2 chains, 5,538 flops, 0 errors
     - 2.5
   * - top with lanes, stitched global placement
     - 20 chains, 48,272 flops, 0 errors
     - 10.5
   * - lane, after detailed placement
     - 0 errors
     - 3.0
   * - top with lanes, after detailed placement
     - 0 errors
     - 8.9
   * - four-state, ``sce_top`` RTL
     - 30,000 samples, 0 unknown
     - 1.7

Each check was seen to fail on a bad input. The case in
``tests/cases/scan_broken_link`` is a five-flop lane whose second chain-0 flop
still has ``SI`` on ``scan_en``::

  scan shift: scan_out[0] is 1 after 2 shifts, before a chain of 3 flops can fill

A copy of the lane netlist with ``SI`` of chain 1 position 1000 tied low
failed with 2,547 errors, the first after 712 shifts, and 361 flops wrong.
The patch in ``tests/cases/four_state_reset_removed`` takes the reset off
``tvalid_q`` in ``cmp_capture``::

  four state: axis_tvalid is x at 200.0 ns

Not checked
-----------

* Hold on the chain links with propagated clocks. The repair after the clock
  tree must cover the ``scan_in`` links, which already fail by a few ps with
  ideal clocks.
* The rule on synchronizer first stages was exercised only with a modified
  copy of the script that forced two of them to the end of each lane chain.
  The real chains do not end on one, and the simulation refuses a chain list
  that does.
* The simulations ran in the four-state simulator only, not in Verilator.
