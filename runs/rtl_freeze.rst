RTL freeze
==========

The RTL is frozen at commit b28cbda, the last commit that changed ``rtl/``
or ``models/``. From here on an RTL change needs a reason from a sign-off
report, a review finding or a failing test, and is recorded here.

The freeze rests on these runs of the sign-off command on that RTL, with the
testbench of commit 10a2fbf:

.. list-table::
   :header-rows: 1

   * - check
     - sce_top
     - sce_lane
   * - bench (nine runs)
     - pass
     - pass
   * - coverage, lines
     - 99.77% (860 of 862)
     - 99.04% (206 of 208)
   * - coverage, branches
     - 98.57% (345 of 350)
     - 96.91% (94 of 97)
   * - mutants, all modules
     - 29 of 30
     - 29 of 30
   * - mutants, control logic
     - 20 of 20
     - 18 of 20

No coverage exclusion is used. The lines left uncovered are the ``default``
arms of the lane's watchpoint decode (offsets that the APB block refuses),
the requester's wait for an earlier acknowledge (reached only with apb_clk
several times faster than the target's clock), the test-clock arm of the
clock multiplexer (shift mode) and the saturation of the sweep timeout
counter (65,535 cycles).

The mutants that survive are the clock multiplexer's test-clock input
inverted or stuck, which shows only in shift mode while the RTL ties
``scan_out`` low, the lane's read decode at the offsets that the APB block
never forwards, and the byte-select register loaded in every cycle but the
start, which the held link fields make equivalent.

Two RTL changes were made before the freeze because a run failed. The SRAM
wrapper's collision assertion fired from an all-ones start before reset had
acted, so it now waits for the reset. The APB block collected read bytes
through an indexed part-select with a computed base, which read back only
byte 0 once the mutant flow had elaborated the RTL, so every register above
255 read wrong there. A case on the byte index gives the same logic in
every front end.

Since the freeze, CI also runs the coverage check at both levels.

Changes after the freeze
------------------------

Three RTL changes were made after the freeze, each for a failing test. The
lane's RTL is unchanged by all three, and its bench, which also simulates
the APB block, was run again after each.

**Link requester, one closing cycle (commit eca2872).** The bench's run
``reset_window`` failed on the frozen RTL (commit b28cbda). A lane reset
within the last three ``apb_clk`` cycles of a lane read let the read
complete without ``apb_pslverr`` with byte 3 at zero (simulator, seed 1)::

   MISS at 3199.300 ns: a read completed without apb_pslverr returned 00ad3f5f, expected 6bad3f5f from before the reset
   BENCH FAIL reset_window: 4 misses

The requester (``rtl/sce_cfg_source.sv``) went idle on the edge after it
took the last byte, before the registered copy of its reset observer fell,
so its abort rule never saw the reset. It then stayed busy for one more
cycle after the last byte. ``reset_edges`` ends with the same sweep, so that
sign-off's bench covers it.

**Link requester, two closing cycles (commit c42d590).** The one closing
cycle held only while the observer's copy fell no later than the edge that
took the cleared byte, and nothing in the constraints orders the observer's
path against the target's reset and answer paths. ``make test-link-abort``
reads a register of the engine and of one lane through the APB block with
every such path at zero, half and all of its bound. On the RTL before the
change it fails 1,052 of 269,568 reads, each with byte 3 at zero and the
observer's path longer than the target's::

   lane 0, apb_clk 10000 ps, phase 312 ps, ... observer 1000 ps, reset 0 ps, data 0 ps, reset port 1000 ps before the last byte's edge: a read completed without apb_pslverr returned 00402223, expected cd402223

Every requester now stays busy for two cycles after the last byte. Since
the port-to-observer path is bounded at 1000 ps, below one ``apb_clk``
period, the abort rule sees every reset that cleared that byte. The test
passes all 269,568 reads on the change.

**Load of every lane in the start cycle (commit c42d590).** ``rb_load``
passed one collector register per column, so the west column was loaded
three cycles after the east. The run ``sustained_strobes`` (at the end of
``backpressure``) strobes every lane in every ``lane_clk`` cycle and then
at random intervals, and requires one strobe number in every snapshot. On
the RTL before the change it fails in both simulators (seed 1)::

   MISS at 1392.106 ns: snapshot 1 closing flag 1, strobe numbers by lane 3:19 7:19 2:21 6:21 1:22 5:22 0:23 4:23
   BENCH FAIL sustained_strobes: 14 misses

Each column's load register now takes its own bits straight from the
sweeper, so every lane is loaded one register after the sweeper, as the
east column was. The drain stays at 206 cycles, and the run passes.
