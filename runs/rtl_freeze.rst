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

One RTL change was made after the freeze, for a failing test: the bench's
run ``reset_window`` failed on the frozen RTL (``tb/README.rst``, section
Misses). The APB block's link requester (``rtl/sce_cfg_source.sv``) now
stays busy for one more ``apb_clk`` cycle after the last byte of an
access, in a state of its own, so that its abort rule sees a lane reset
that cleared that byte. The bench's ``reset_edges`` run ends with the same
sweep, so that sign-off's bench covers the case; it fails once on the
frozen RTL and passes on the change. The lane's RTL is unchanged, and its
bench, which also simulates the APB block, was run again.
