Top clock tree and the SRAM clock branch
========================================

The top builds three trees, one from the output of each test clock mux
(``swp_clk``, ``xbar_clk`` and ``apb_clk``). The short nets from the clock
ports to their muxes are left out of the tree. The ``lane_clk`` ports get no
tree at this level, because each port sits right over its lane pin with no
row in between. In the first trial the tree builder put one buffer on each
of them in the spine, which added a 143 um detour and 87 ps to every lane's
clock. Clock wires are estimated as M5 throughout.

The 42 clock gates of the SRAM wrappers (two for each register file and one
for each capture buffer) are taken off the ``swp_clk`` net before the tree
is built. They then hang on a branch of their own from the mux output,
which is built as a second tree and leaves the main tree as it stands. Each
macro must be clocked at least 50 ps before the earliest register that
drives one of its inputs, at the slow corner (design review finding R11).
The stage measures that lead for every macro and fails below 60 ps, which
keeps 10 ps for routing.

T1, branch alone
----------------

With the placed lane's model, which carries no tree latency, nothing held
the registers back. The main tree reached its registers at 468 to 482 ps,
and the branch, which has to cross the 385 um from the mux to the compressor
block, clocked the macros at 445 to 464 ps.

.. code-block:: text

   sram clock lead u_compressor.u_history.u_history_copy_3_bank_1.u_macro  clock 464.1 registers 468.8 lead 4.8
   sram clock lead: least 4.8 ps, most 24.3 ps, target 50 ps
   Error: clock_tree.tcl, 126 sram clock lead: 4.8 ps is under 50 ps

A larger clock gate (ICGx3) and a 30 ps slew aim on the branch changed the
lead by less than 1 ps. A BUFx24 root made it 8 ps worse.

T2, main tree delayed at its root
---------------------------------

The stage now puts BUFx4f buffers between the mux output and the main
tree, one at a time, until the lead is met. A lane model with its own tree
latency holds the top's registers back by itself, and then none is needed.

.. list-table::
   :header-rows: 1

   * - figure (SS, ps)
     - T1
     - T2
   * - delay buffers
     - 0
     - 2
   * - least and most SRAM lead
     - 4.8, 24.3
     - 76.7, 96.2
   * - swp_clk registers, min to max
     - 467.6 to 482.1
     - 513.4 to 523.1
   * - swp_clk at the lane pins
     - 
     - 511.0 to 518.4
   * - xbar_clk registers
     - 355.0 to 357.5
     - 353.4 to 356.2
   * - apb_clk registers
     - 222.2 to 224.9
     - 238.2 to 244.2

Arrivals are the mean of the early and late rise, derates included, from
the clock port, on placement estimates. In T2 setup was met at every corner
after repair (swp_clk +25.8 ps, xbar_clk 0.0 ps at SS), and the only hold
misses left were on ``wp_hit``.

Hold on ``wp_hit`` comes from the lane. With the placed lane's model the
hits leave the lane right after ``lane_clk`` at its pin, 320 ps before the
cluster's late capture, and the first repair spent 2,805 buffers on the 48
ports, 7% of the top's cell area. The ports sit over the lane pins, so each
buffer stood in the spine at the end of a detour. While the lane's model
carries no tree latency, the repair stage keeps these nets from repair and
leaves the padding to the lane, which has the same requirement in its own
constraints.

Not checked here: the lead at FF, where the plan expects about 30 ps, and
the lead on extracted parasitics.
