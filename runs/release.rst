Release 1.0
===========

Release 1.0 is commit aa0e617. ``make signoff`` ran once in a clean clone of
that commit, with an empty build folder, from 18:31 UTC on 2026-12-23. It
built the lane, then ran the lane's sign-off beside the top's layout, then
the top's whole sign-off, the target scripts, the project's own checks and
the hand-off views. The lane was then signed off once more with
``signoff run signoff/sce_lane.toml --release``, in a folder of its own.

Reproduction
------------

Synthesis, both layouts and the lane's timing views came out equal to the
runs that the records before this one describe:

- lane: the final netlist, DEF, parasitics and the three Liberty views equal
  lane R7's byte for byte, and the GDS equals it by KLayout's layout compare
  (the files differ only in the time of writing in their headers);
- top: the synthesized netlist (13,787 cells by synthesis's own count,
  13,757 by sign-off's), the final netlist, DEF and parasitics equal top
  R16's byte for byte, and the GDS equals it by the layout compare.

The release's figures are therefore lane R7's and top R16's. The lane took
15 minutes to its views and the top 22 minutes to its GDS on this machine,
with the router resting in the ECO stage after two starts, as on R16.

Lane
----

Both sign-off runs of the lane give SIGNOFF PASS, the second with the
release bars (``release: true`` in its report):

.. code-block:: text

   signoff run signoff/sce_lane.toml --release --out build/release_lane
   PASS  28 checks: lock, placement, size, structure, grid, design, crossings,
         equiv, lvs, parasitics, electrical, corners, slack, routing, coverage,
         rtl, bench, drc, mutants, power, gatesim, ir, clocks, exceptions,
         constrained, sdc, goals, record
   N/A   frozen, macros, antenna, rebuilt, levels, faults
   figures: bench_drain_cycles=206 synth_cells=18524 die_area_um2=6985.8
            cell_area_um2=4074 power_mw=3.9269 setup_slack_ns=0.005529
            hold_slack_ns=0.007595 timed_endpoints=22432 exceptions=21
   SIGNOFF PASS sce_lane: 28 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults

The figures equal the README's and ``runs/signoff.csv``, and the record
check passes. In both runs the DRC deck ran on 36 of the die's 80 windows,
the sign-off command's own draw.

Top
---

The top is not signed off. Its whole run took 8,888 s (19:11 to 21:39),
most of it the timing audits, which ran on the top for the first time
since R11 and pass:

.. code-block:: text

   signoff run signoff/sce_top.toml --out build/signoff_top
   PASS  lock, placement, size, structure, grid, design, equiv, crossings,
         bench, rtl, macros, coverage, gatesim, slack (42 of 42), corners,
         power, ir, mutants, levels, goals
   PASS  clocks 16 of 16, exceptions 3 of 3, constrained 19 of 19,
         sdc 31 of 31 (8,864 to 8,888 s)
   OPEN  parasitics   12352 of 50192 loaded nets have no or partial parasitics (tool: row)
   OPEN  electrical   port_buffers: 12352 ports meet logic with no buffer (tool: row)
   OPEN  routing      4 of 39 items passed
   OPEN  lvs          222 shorts: VDD to VSS to _05113_ to _05116_, ...
   OPEN  drc          3 of 10 items passed: M4.S.2, M5.S.2, M6.S.2, M7.S.2,
                      V4.S.1-2-3, V5.S.1-2-3, V6.S.1-2-3 (157 of 782 windows)
   FAIL  record       10 of 12 items passed
           fail listed: 4 figures are not in runs/signoff.csv (--record writes them):
                excepted_endpoints, exceptions, max_delays_ns, timed_endpoints
           fail power_mw: 100.75, recorded as 69.337 (within 1.39)
   figures: synth_cells=13757 die_area_um2=76986 cell_area_um2=4218.4
            wire_length_um=5.0796e+05 power_mw=100.75 setup_slack_ns=0.042999
            hold_slack_ns=0.001206 timed_endpoints=33208 exceptions=22
            excepted_endpoints=1272 max_delays_ns=9.7948
   SIGNOFF FAIL sce_top (not signed off): 24 passed; failed: record; open:
   routing, drc, lvs, parasitics, electrical

Every failing check but ``record`` lies under a pending row. The record
check fails for two reasons, neither of them in the layout. The power check
of this run finds the lane's own sign-off run and counts each of the eight
lanes with its 3.927 mW; R16's recorded run, made in a folder without it,
counted the lanes at what their timing model states, which is nothing, and
gave 69.3 mW. And the four figures of the timing audits had never been
recorded. The exceptions audit notes the false paths inside one clock at
``constraints/sce_top.common.sdc`` lines 23 and 37. They lie inside one
clock in shift mode alone, and the integration notes' exceptions table
gives the scan shift simulation as their proof: it loads every flop from
its scan input, so no flop takes its D input in shift mode.

Target scripts, own checks and views
------------------------------------

``make signoff`` then ran the target scripts, the own checks and the views
(21:39 to 21:57). The target scripts give R16's figures: utilization 51.9%,
hold buffers 5.57% (2,873), SLVT 15.36%, swp_clk 551.1 ps mean and 34.9 ps
skew over both levels, lane_clk 277.5 ps over both levels, xbar_clk 384.4
ps (missed, 350 ps), flat timing met in func mode at SS, TT and FF and in
shift mode at SS and TT, and missed in shift mode at FF on 116 ends (-10.1
ps, 115 ``axis_tdata`` and one ``xbar_out``). The scan shift simulation (20
chains, 48,272 flops, no error), the four-state check (30,000 samples from
reset release, none unknown), the floorplan check of both levels, the
lane's pin buffers (1,545 of 1,545) and the top's cluster nets (0 of 12,360
wrong) pass. Each resolved SDC of the views gave the same slack in the
plain timer as in the session that wrote it (lane func 3.022 and 26.756 ps,
lane shift 94.661 and 35.063 ps, top func 40.771 and 36.167 ps, top shift
283.502 and 37.640 ps), and 17 of the 23 views equal those that ``make
views`` made from R16's databases earlier; the other six are the four SDC
files, which differ in the date line alone, and the two GDS files, whose
headers carry the time of writing.

``make signoff`` ended with status 1 after 3 hours 25 minutes, from the
top's sign-off verdict and the two target misses.

Open items of the release
-------------------------

Each is a row of ``signoff/pending`` at commit aa0e617, with its figure and
cause, besides the record check above: the top's routing, DRC and LVS in the register files' pin channels;
its parasitics and electrical checks at the abutted cluster ports
(``tool:`` rows); xbar_clk insertion; flat timing's shift-mode hold at FF;
and the check of the top's shift-mode constraints, which the lane's timing
model cannot serve. Top R17, after the release, closes flat timing's miss
(route record, Top R17).
