Synthesis
=========

Both levels were synthesized from the RTL with ``WATCHPOINTS`` = 6, against
the slow-corner Liberty (SS, 0.63 V, 100 C) of the RVT and LVT cells. The lane
was built alone as ``sce_lane``, and the top as ``sce_top`` with the lane as
a black box and the SRAM macros by their typical-only Liberty. Registers keep
their RTL names and polarity, ``DFFHQx4`` and the scan flops are barred, and
the instantiated clock gates are kept. The netlists are
``build/syn/sce_lane/synth.v`` and ``build/syn/sce_top/synth.v``, read by the
floorplan step with the functional constraints of each level. Tool versions,
settings and log excerpts are in ``tools/``.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - estimate
     - registers
     - clock gates
     - LVT
     - SLVT
     - cell area (um2)
     - run time
   * - ``sce_lane``
     - 18,468
     - 22,000
     - 5,542
     - 50
     - 6.7%
     - 0
     - 3,225
     - 5 s
   * - ``sce_top``
     - 13,750
     - 15,000
     - 3,992
     - 42
     - 0.6%
     - 0
     - 1,912
     - 6 s

The top also holds 22 SRAM macros (8,427 um2) and the eight lane instances,
which the table leaves out. Both netlists meet every clock by the synthesis
estimate of the layout (wires, clock tree and port buffers), the lane with
2 ps to spare on ``swp_clk`` and the top with 8 ps on ``xbar_clk``. A plain
timing of the same netlists with ideal clocks, wires by fan-out and no repair
gives a worst slack of -62 ps in the lane and -87 ps at the top, which is left
to the repair in placement.

The flat netlists name only registers after their modules. The counts below
come from a second run with every module kept, which cannot optimize across
module borders and so gives 21,852 lane cells and 14,432 top cells. Each
figure excludes the module's children.

.. list-table:: Lane cells by module
   :header-rows: 1

   * - module
     - cells
   * - ``lane_capture`` (strobe, arming, counters, shadow)
     - 3,516
   * - ``lane_chain`` (handshake, readback chain, output word)
     - 4,978
   * - ``lane_crc32``
     - 2,058
   * - ``lane_regs``
     - 3,002
   * - ``lane_watchpoint``, each of six
     - 1,322
   * - ``sce_cfg_target``
     - 260
   * - synchronizers, clock gates, clock mux, glue
     - 106

.. list-table:: Top cells by block
   :header-rows: 1

   * - block
     - cells
   * - compressor (hash, bucket table, history, match, token, packer, capture buffers)
     - 9,560
   * - sweeper and its register target
     - 1,463
   * - pass-through bus
     - 1,282
   * - collector
     - 996
   * - APB block and its nine link requesters
     - 953
   * - SRAM macros and their clock gates, lane instances, clock muxes, reset synchronizers
     - 178

Watchpoints
-----------

The lane was also built with each accepted value of ``WATCHPOINTS`` from a
copy of the RTL. Each watchpoint adds about 1,760 cells and 351 registers.

.. list-table::
   :header-rows: 1

   * - W
     - lane cells
     - registers
     - cell area (um2)
   * - 3
     - 13,193
     - 4,489
     - 2,415
   * - 4
     - 15,032
     - 4,840
     - 2,695
   * - 5
     - 16,759
     - 5,191
     - 2,960
   * - 6
     - 18,468
     - 5,542
     - 3,225

W = 6 comes nearest the specification's estimate of 22,000 cells per lane and
is still 16% below it. No accepted value reaches the estimate.

Shadow crossing
---------------

The first lane run missed ``swp_clk`` by 840 ps on a path from the shadow
(``u_capture.g_shadow[0].word[9]``) to the CRC's word register
(``u_chain.u_crc32.word_term[24]``). The constraints bounded the crossing
only from the shadow to the chain registers, but the CRC takes its first word
straight from the shadow through the load select. That path was then timed
as a one-cycle path between two asynchronous clocks, and synthesis relaxed
the whole design around it.

The crossing is now bounded from the shadow to every register it reaches,
at one ``swp_clk`` period and without a hold check. The shadow holds still
from the strobe until ``taken`` returns, so every such path is part of the
same qualified crossing.

.. list-table::
   :header-rows: 1

   * - run (W = 4)
     - swp_clk by the estimate
     - cells
   * - crossing to chain registers only
     - missed by 840 ps
     - 14,659
   * - crossing from the shadow to all its readers
     - met, 6 ps to spare
     - 15,000

Equivalence
-----------

The synthesized lane was proved equal to its RTL, with ``scan_en`` held at
0, the scan outputs taken off both designs and the run started from both
lane resets. The proof took 9 s on four threads, and 19 s with the reference
and the synthesis before it. The same job refused a copy of the netlist in
which one XOR gate of the CRC had been turned into an XNOR, with a difference
at ``cfg_rdata[6]``.

The form that CI runs was proved on the scan-swapped netlist of global
placement (``build/lane/3_global_place.v``, with its 927 tap cells dropped),
also in about 10 s. Its chains were not stitched yet. A first try on the
placed netlist of an earlier RTL, before the resets were named in the job,
ended after 6 minutes with no answer, because no register of the two designs
could be related.

Crossings
---------

The crossings check needs a layout, so it was run with the project's
configurations pointed at a DEF made from each synthesized netlist, and for
the lane also at its detailed placement. Every listed crossing matched its
scheme. At the top, requests, resets and scan outputs that end at a lane pin
are listed as the lane's own, because the lane's synchronizers lie inside
its view and its own run checks them. The check is in the pending list until
the routed databases exist.

Early checks
------------

.. list-table::
   :header-rows: 1

   * - level and input
     - verdict
     - run time
   * - ``sce_lane``, synthesized netlist
     - partial, with lock, sdc, constrained and exceptions passed
     - 1.7 min
   * - ``sce_lane``, global placement
     - partial, with placement (taps) passed as well
     - 2.9 min
   * - ``sce_top``, synthesized netlist
     - partial, with lock, sdc, constrained and exceptions passed
     - 16 min

The first lane run failed ``constrained`` because ``scan_clk`` in the
functional mode and ``lane_clk`` in shift mode had no input delay, and
``exceptions`` because the false paths on the scan ports matched nothing
before the chains are stitched. Both idle clock ports are now held by case
analysis, and the scan ports take a loose bound once the chains exist. The
first top run failed ``constrained`` on the lanes' chain inputs
(``scan_in[15:0]``), which now take the same bound.

The last top run read the lane's timing views from its detailed placement,
so the paths into and out of the lanes were judged. The early run judges
neither slack nor what a port delay counts from. Every exception that sets
the same bound in shift mode, where both ends run on ``scan_clk``, rests on
the scan shift simulation. The placed lane's chains were not stitched yet,
so the bound on its scan ports has not been read by any check.
