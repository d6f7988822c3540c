Flat timing and clock figures of the routed top
===============================================

``make targets-clocks targets-flat TOP_SPEF=build/top/6_final.spef`` on the
final databases of the top's run R5 (commit 033d3b3) and the lane's run R3
(commit 2a9f70c). The top's sign-off extraction stops on the router's
shorts (:doc:`signoff_top`), so the top's parasitics here are the flow's
own extraction, which takes the shorted wires as they are; the lanes' are
the lane's sign-off extraction at SS and FF. Both netlists are read flat,
each lane copy with its own SPEF. These figures stand in for the top's
timing checks until its route closes, and are not sign-off figures.

Flat timing, slack in ps (worst over the eight lane clocks):

.. code-block:: text

   func  SS   lane_clk setup +8.9 hold +39.8, swp_clk +25.4 / +26.3, xbar_clk +29.1 / +21.3, apb_clk +4,658.6 / +25.3   PASS
   func  FF   lane_clk setup +299.3 hold +13.1, swp_clk +285.7 / +9.7, xbar_clk +222.5 / +7.2, apb_clk +5,193.7 / +7.2  PASS
   shift SS   scan_clk setup +5,298.0, hold -305.0 (TNS -1,166,646.7, 8,766 endpoints)                                  FAIL
   shift FF   scan_clk setup +5,981.6, hold -135.7 (TNS -550,691.4, 7,930 endpoints)                                    FAIL
   boundary setup, func SS: +8.9 ps from u_lane_3/g_watchpoint[2].u_watchpoint.hit to wp_hit_3[2]

Functional mode meets at both corners once the lanes' registers are seen.
In particular ``wp_hit`` meets its 665 ps budget by 8.9 ps at SS when it
counts from the mean arrival over the lane's registers. The top alone, with
the lane as a timing view, counts that budget from the clock port, because
the mean arrival leaves out a macro's registers; that top-level reading was
-274 ps after the flow's repair.

Shift mode misses hold. Of the 8,766 failing endpoints at SS, 8,736 are lane
registers reached from ``tap_*`` and ``strobe_*`` (capture shadows and
watchpoint comparators), and 30 are output ports of the top (worst
``axis_tdata[0]``, -19.2 ps; -25.3 ps at FF). The worst path:

.. code-block:: text

   Startpoint: tap_3[1411] (input port clocked by scan_clk)
   Endpoint: u_lane_3/u_capture.g_shadow[22].word[3] (SDFHx1)
    513.4  clock network delay (propagated)   input external delay 0 from the mean
    607.6  data arrival time
    907.8  clock network delay (propagated)   at the capture flop in the lane
     -3.2  library hold time
   -305.0  slack (VIOLATED)

Diagnosis: in shift mode the lanes' registers take scan_clk 395 ps after
the mean over all scan_clk registers (907.8 against 513.4 ps), so every
shift-mode input into a lane holds too short a time. The clock path, read
with ``-format full_clock_expanded`` in the same flat session, shows why:
the top's net from the scan_clk port to the lanes' own scan_clk pins is no
clock tree but a chain of repair buffers (``rebuffer*``, ``wire*``, BUFx3 to
BUFx8) strung along the spine. Lane 5 takes it at 286 ps at its pin, lane 3
at 637 ps. The functional trees are balanced through the hierarchy; this
branch was buffered as data by timing repair and never balanced. While scan_en is 1 the scan flops take SI and not D, so these D-pin
checks guard no shift data; an exception that says so needs a proof of its
own, and none is written yet. The fix in the layout is a clock tree for
the lanes' scan_clk pins, kept from timing repair and balanced, with each
lane's own insertion, against the top's scan_clk registers, as swp_clk is.

Clock figures at SS from the same databases (``targets-clocks``):

.. code-block:: text

   clock                 registers   min     mean    max     skew (ps)
   lane_clk (in a lane)      3,828   266.5   272.7   278.2   11.7   PASS insertion 350, skew 80, aim 250 (+28)
   swp_clk at top            3,233   524.2   529.0   539.4   15.2
   xbar_clk                    514   363.7   366.5   369.2    5.5   MISS insertion 350, skew 80
   apb_clk                     245   228.6   230.6   233.3    4.7
   swp_clk, both levels     16,945   498.1   517.6   539.4   41.3   PASS insertion 595, skew 100
   lane_clk_N, both levels   3,828   271.3   277.5   283.0   11.7   PASS insertion 350, skew 80

xbar_clk's insertion of 366.5 ps misses the plan's 350 ps by 16.5 ps.

Target scripts on the same top database (``targets-top``):

.. code-block:: text

   MISS utilization top: 45.0% against 52% +/- 1 (at the scan swap)
   MISS hold_share top: 12.93% against under 10% (6,970 hold buffers, 573.8 of 4,436.8 um2)
   PASS slvt_share top: 14.80% against at most 25%
   REPORT cells top: 36,948 cells (246% of the estimate of 15,000), 5,038 taps, 30 macros
