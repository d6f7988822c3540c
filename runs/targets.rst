Implementation targets before routing
=====================================

The targets that sign-off does not measure are measured by the project's
own scripts in ``scripts/``: utilization, hold-buffer share, SLVT share and
cell count from a level's DEF (``targets.py``), clock insertion and skew
from a level's database (``targets_clocks.tcl``), and flat timing across
both levels (``targets_flat.tcl``). Each script exits 1 on a miss and 2
when an input or a section of it is missing.

These first figures come from copies of the layouts taken while the back
end was running. The same scripts on the routed databases (lane R3, top
R5) are recorded in :doc:`flat_timing`. The placed set is both levels after detailed placement
(``4_detail_place``) and after the scan swap (``2_scan``). The clock tree
set is the lane after its tree and hold repair (``5_clock_tree``) and the
top after its tree and repair (``5_2_repair``). Timing is at the slow
corner (SS) unless FF is named, with parasitics estimated from placement.
None of this is a sign-off figure, and the SRAM figures rest on
typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - lane
     - top
     - result
   * - utilization after the scan swap
     - 54% and 52%, within 1 point
     - 53.8%
     - 45.0%
     - top missed
   * - utilization after the clock tree
     - same
     - 62.8%
     - 48.5%
     - both missed
   * - hold-buffer share
     - under 8% and under 10%
     - 4.91%, repair unfinished
     - 1.91%
     - met so far
   * - SLVT share
     - at most 25%
     - 0.36%
     - 2.60%
     - met
   * - cells, against the estimate
     - 22,000 and 15,000
     - 24,662 (112%)
     - 23,476 (157%)
     - reported
   * - ``lane_clk`` insertion and skew
     - 350 ps (250 aimed) and 80 ps
     - 262.9 and 15.0 ps
     - 264.8 ps from the port
     - met
   * - ``swp_clk`` over both levels
     - 595 ps and 100 ps
     - 192.6 to 208.3 ps inside
     - 516.5 to 751.5 ps, 235.0 ps skew
     - missed
   * - ``xbar_clk`` insertion and skew
     - 350 ps and 80 ps
     -
     - 361.6 and 3.5 ps
     - missed by 12 ps
   * - flat timing, both modes, SS and FF
     - no negative slack
     - propagated clocks
     -
     - failed in every run

Utilization
-----------

The lane is sized from its scan netlist at 54% and meets that before
placement. Repair during placement and the clock tree with its hold buffers
add 9 points. The top stays below 52% at every stage, as the design review
foresaw (R9). Whether the target is read at the floorplan or on the final
database is still open, and the core sizes will need that decision.

.. list-table::
   :header-rows: 1

   * - stage
     - lane
     - top
   * - ``2_scan``
     - 53.8%
     - 45.0%
   * - ``3_global_place``
     - 56.0%
     - 48.4%
   * - ``4_detail_place`` (top ``4_scan_place``)
     - 58.0%
     - 48.7%
   * - ``5_clock_tree`` (top ``5_2_repair``)
     - 62.8%
     - 48.5%

Hold buffers
------------

Hold buffers are counted by the name that repair gives them
(``hold<N>``). On a copy of the placed lane that was given a clock tree
and hold repair to check this, every one of the 2,862 inserted hold buffers
carried that prefix. Counting every cell that is new since the database
before repair (``--before``) also takes in the setup buffers of the same
step, and gives more:

.. code-block:: text

   hold buffers: cells named hold<N>
   782 hold buffers, 61.5 of 3221.3 um2 of cells
   PASS hold_share top: 1.91% against under 10%
   hold buffers: every cell that is not in 5_1_clock_tree.def
   1092 hold buffers, 93.0 of 3221.3 um2 of cells
   PASS hold_share top: 2.89% against under 10%

The lane's 4.91% (2,741 buffers, 207.9 um2) is not final. Its hold repair
stopped at its buffer limit with hold still 68.8 ps short, so
the share will grow.

Clock trees
-----------

The lane's trees meet their budgets. The top's ``swp_clk`` tree reaches
the lane pins at 519.4 to 543.2 ps, where the specification (section Clock
trees and hold buffers) allows 345 ps, so the lane registers clock about
200 ps after the top's own and the window over both levels is 235 ps wide.

.. code-block:: text

   clock                  registers      min     mean      max     skew  target
   lane_clk                    3828    247.9    254.8    262.9     15.0  PASS insertion 350, skew 80, aim 250 (+13)
   swp_clk                     1714    192.6    202.0    208.3     15.8
   swp_clk                     3233    516.5    527.2    534.3     17.8
   xbar_clk                     514    358.2    360.1    361.6      3.5  MISS insertion 350, skew 80
   swp_clk_both_levels        16945    516.5    691.1    751.5    235.0  MISS insertion 595, skew 100

The first two lines are the lane's and the rest the top's. The top was
repaired against the lane's timing views written before the lane had a
tree, so its tree could not allow for the lane's insertion.

Flat timing
-----------

Both netlists were linked, the lane's once for each of its eight
instances, with each level's estimated parasitics. In the flat run a lane
pin is no endpoint, so the top's bounds to the lane pins and the lane's
bounds from its ports are replaced by end-to-end bounds (1,250 ps on the
configuration link and 1,150 ps on the lane resets). The lane's exceptions
on its own cells are read under every instance. Slack is in ps, and the
placed runs had ideal clocks.

.. list-table::
   :header-rows: 1

   * - mode and corner
     - placed, setup
     - placed, hold
     - clock trees, setup
     - clock trees, hold (failing endpoints)
   * - func, SS
     - +51.2
     - -251.0
     - -139.9
     - -61.8 (128)
   * - func, FF
     - +238.4
     - -154.2
     - +199.7
     - -35.9 (202)
   * - shift, SS
     - +51.2
     - +29.3
     - +45.1
     - -351.4 (70)
   * - shift, FF
     - +586.8
     - -13.0
     - +580.0
     - -218.3 (141)

Before the trees, the hold failures were the ``wp_hit`` outputs, whose
requirement counts from a mean clock arrival of zero, and 402 SRAM inputs
at FF (R11). The trees cleared the first, and 8 SRAM data inputs still miss
by up to 2.0 ps at FF.

With the trees, nearly every failure comes from the late lane ``swp_clk``.
The port budgets count from the mean arrival of each clock, which in the
flat design includes the lane registers, so the AXI4-Stream ports lose
about 240 ps against the top's registers (setup on ``axis_tready``, hold on
``axis_tdata``). In shift mode the same holds for ``scan_in`` into the
lanes' first chain flops. At FF the collector registers clock 130 to 150 ps
before the lane registers that they feed, against the 100 ps that the lane's
constraints allow, and hold fails across the boundary:

.. code-block:: text

   swp_clk min -31.6 u_collector.u_column_3.load_q[7] -> u_lane_7/u_chain.sending  clock 269.6 and 421.4
   scan_clk min -351.4 scan_in[1] -> u_lane_0/u_chain.word_count[0]  clock 406.6 and 784.4
   boundary setup: 106.9 ps from u_lane_1/u_chain.rb_valid to u_collector.u_column_1.word_data[32]

All 152 setup failures at SS are registers of ``u_compressor.u_capture``
behind ``axis_tready``. The remaining failures lie within the top: hold on
``apb_pwdata`` (-19.1 ps at SS, 9 endpoints) and on the scan inputs of 12
``swp_clk`` registers at FF (-5.9 ps).

Refused inputs
--------------

``scripts/test_targets.sh`` runs each script on the small cases in
``tests/cases/targets_lane``, ``targets_top``, ``targets_clocks`` and
``targets_flat`` and fails unless each ends with the expected code and
message. All 21 cases ended as expected. With the SLVT limit raised to 35%
in a copy of the scripts, the runner failed on ``slvt-bad``.

.. list-table::
   :header-rows: 1

   * - case
     - input
     - outcome
   * - ``targets_lane/bad.def``
     - 63.0% utilization, 19.67% hold buffers, 30% SLVT
     - exit 1 from each of the three checks
   * - ``targets_lane/no_components.def``
     - no COMPONENTS section
     - exit 2 from all four checks
   * - ``targets_top/crowded.def``
     - 104.1% utilization at the top
     - exit 1
   * - ``targets_top/seven_lanes.def``
     - one lane missing
     - exit 2
   * - ``targets_clocks/skewed.def``
     - one register behind eight buffers
     - exit 1, 194.0 ps of skew
   * - ``targets_flat`` with ``tight.sdc``
     - a 60 ps ``swp_clk``
     - exit 1, worst path from the top's register into ``u_lane_0``
   * - missing database, DEF or SPEF
     -
     - exit 2

The flat case also shows that a lane exception on its own register applies
in every instance (the lane-to-lane paths pass on it) while the one on its
port is dropped.

Not checked
-----------

No routed database or extracted SPEF existed, and the typical corner was
not run. The estimated parasitics hold no clock nets unless the clocks are
propagated when they are written, and the first flat run with trees, made
without them, read the top's tree 250 ps short. It was repeated and is not
recorded. The flat runs still leave 4,610 nets without parasitics (lane
port nets, tie nets and the like), which an extracted SPEF is expected to
cover. OpenSTA gave the same placed func SS slacks as the router's timer
within 1.5 ps, except ``apb_clk`` hold (+47.2 against +32.1 ps), and took 5
minutes against 35 seconds.
