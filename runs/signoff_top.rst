Top sign-off
============

The first whole sign-off run of the top, on layout R5 (commit 033d3b3, the
first detailed route, which is not closed), with the lane's views and GDS
from its run R3. Configuration from the commit that adds this record. Run
time 1,241 s, most of it the DRC deck.

.. code-block:: text

   PASS  lock, size, design, bench, coverage, mutants, goals
   PASS  (but for a pending row that no longer matched) gatesim 18 of 19, equiv 6 of 7,
         rtl 6 of 7, placement 4 of 5, macros 15 of 16, grid 7 of 8, antenna, levels 1 of 2
   OPEN  parasitics   error run: [ERROR ODB-0420] tmg_conn::detachTilePins: tilepin inside iterm.
   OPEN  slack, clocks, electrical, sdc, exceptions, constrained, corners, power, ir: the same error
   OPEN  structure    2 unread inputs not listed: apb_paddr[0], apb_paddr[1]
   OPEN  crossings    16 crossings with no entry: scan_in[0] (asynchronous) to u_lane_0.scan_in[0] (lane_clk_0) ...
                      other/u_lane_*.scan_out: matches no crossing
   OPEN  routing      4 of 39 items passed: 216 Corner_Spacing/M4, 90 Lef58CutSpacingTable/V5,
                      25 .../V6, 19 .../V4, 18 Lef58EolKeepOut/M2 ...
   OPEN  drc          3 of 12 items passed: 96 M5.S.2, 74 V5.S.1-2-3, 24 M6.S.2, 19 V6.S.1-2-3, 14 M4.S.2,
                      12 M6.S.1, 8 M6.AUX.3, 7 V4.S.1-2-3, 2 M7.S.2 (167 of 833 windows)
   OPEN  lvs          6 of 7 items passed: 119 shorts: VDD to VSS to _01878_ to _03166_,
                      lane_rst_n_0 to net8704, lane_rst_n_1 to net17535, ...
   OPEN  record       runs/signoff.csv has no row for sce_top
   figures: bench_drain_cycles=206 synth_cells=13750 die_area_um2=80092 cell_area_um2=4436.8 wire_length_um=4.5365e+05
   SIGNOFF FAIL sce_top (not signed off)

Diagnosis and changes:

- Extraction stops on the router's shorts, so none of the timing, clock,
  electrical, power and drop checks ran. The project's flat timing and clock
  scripts stand in for what they can (:doc:`flat_timing`).
- ``apb_paddr[1:0]`` are not decoded, since registers sit at word-aligned
  byte addresses (interface, register map). They are now listed under
  ``[[allow]]`` with that reason.
- In functional mode the routed top's lanes take ``scan_in`` on pins whose
  timing view has a setup arc, so the check sees a crossing from an
  unclocked port. scan_en holds every scan multiplexer on its functional
  input there, so the crossing is now listed as static in functional mode.
- On the routed top the check does not search shift mode ("only shifts scan
  chains"), so the shift-mode entry for the lanes' ``scan_out``, written for
  a run on the synthesized netlist, matched nothing. It is removed.
- The routing, DRC and LVS markers are the router's, in the places that
  :doc:`route_top_detail` and :doc:`route_top_channel` describe: the
  register files' pin edges (x = 392 to 438 um), the west port edge, and the
  ``lane_rst_n`` ports.
- Eight pending rows matched no failure (gatesim, equiv, rtl, placement,
  macros, grid, antenna, levels) and are removed.

With these changes, runs of ``structure`` and ``crossings`` alone on the
same layout pass both (2 listed unread inputs; 12 of 12 crossing items).

Not done: a route that closes, and with it extraction and every timing,
power and drop check at the top.

Second whole run, with --record
-------------------------------

The same layout, with the configuration and pending list of the commit that
adds this section, run once more with ``--record`` (1,250 s). Every check
that fails stands in the pending list, and runs/signoff.csv now holds the
top's figures.

.. code-block:: text

   PASS  lock, size, structure (7 of 7), placement (4 of 4), design, equiv (6 of 6), grid (7 of 7),
         bench, rtl (6 of 6), crossings (12 of 12), coverage, macros (15 of 15), gatesim (18 of 18),
         mutants, levels, goals
   OPEN  parasitics, slack, clocks, electrical, sdc, exceptions, constrained, power, ir: ODB-0420
   OPEN  corners 5 of 6, routing 4 of 39, drc 3 of 12, lvs 6 of 7
   N/A   antenna (the kit has no antenna rules), record (6 figures written, not compared)
   SIGNOFF OPEN sce_top (not signed off): 16 passed; open: routing, power, ir, drc, lvs, corners,
         parasitics, slack, clocks, electrical, sdc, constrained, exceptions

