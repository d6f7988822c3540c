Rebuild of lane R7 and top R26
==============================

``make signoff`` ran in a clean clone of commit 2e3ab1d, with an empty
build folder and an empty HOME, from 14:09 UTC on 2026-12-24. It was
stopped once the top's sign-off had started, since the whole sign-off of
R26 had already run on the same layout (below).

.. list-table::
   :header-rows: 1

   * - step
     - ended (UTC)
   * - lane synthesis, layout and GDS
     - 14:27:57
   * - lane timing views (three corners)
     - 14:30:13
   * - top synthesis
     - 14:30:18
   * - top GDS
     - 14:55:50
   * - lane whole sign-off, beside the top's layout
     - 15:13:02

Every file compared equals that of the build that the records of lane R7
and top R26 describe, byte for byte: the lane's synthesized and final
netlists, final DEF and parasitics, abstract and its three Liberty views;
the top's synthesized netlist, repaired netlist, the DEF after global
route, detailed route and ECO, and the final netlist, DEF and parasitics.
Both GDS files are equal by KLayout's layout compare, and differ only in
the time of writing in their headers.

The lane's whole sign-off run in this clone gives SIGNOFF PASS, with the
record check comparing its figures to ``runs/signoff.csv``:

.. code-block:: text

   PASS  28 checks, record 16 of 16, goals 1 of 1
   figures: bench_drain_cycles=206 synth_cells=18524 die_area_um2=6985.8
            cell_area_um2=4074 wire_length_um=2.2388e+05 power_mw=3.9269
            setup_slack_ns=0.005529 hold_slack_ns=0.007595
            timed_endpoints=22432 exceptions=21
   SIGNOFF PASS sce_lane: 28 passed; not applicable: frozen, macros,
         antenna, rebuilt, levels, faults

The top's whole sign-off run on R26, at commit 2e3ab1d on the earlier
build, gives SIGNOFF OPEN with 27 checks passed and only the two ``tool:``
rows open (``route_top_outline``, section Sign-off of top R24 to R26).
