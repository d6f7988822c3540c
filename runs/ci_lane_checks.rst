Checks at the lane's global placement
=====================================

``make ci-lane`` synthesizes the lane, runs the floorplan, the scan swap and
global placement, writes ``3_global_place.def`` and ``3_global_place.v`` for
the equivalence check and the early sign-off run, and then holds the placed
lane to four rules in ``flow/checks.tcl``:

.. list-table::
   :header-rows: 1

   * - rule
     - how it is found
   * - every endpoint constrained
     - ``check_setup -unconstrained_endpoints -no_clock -loops -generated_clocks``, and unconstrained paths as ``report_checks -unconstrained`` finds them
   * - every constraint matches
     - warnings of ``read_sdc`` that an object was not found or that a command does nothing
   * - every macro legal
     - placed and fixed, inside the die, and overlapping no other macro
   * - every supply connected
     - each supply pin of each instance on a net of its kind, and ``check_power_grid`` on VDD and VSS

It then runs the floorplan check on the placed DEF.

The rules were seen to fail on a copy of the lane with a constraint file
that names a missing port and pin, and with one cell's VDD pin disconnected.

The constraints rule failed on the missing port and the missing pin and
on the ``set_false_path`` and ``set_max_delay`` that they left without a
list, and the supply rule on ``_15083_/VDD`` (the check's lines are in
``tools/logs/ci_lane_checks.txt``).

The lane has no macros, so the macro rule was tried on a copy of the top's
global placement with one bucket bank moved 10 um down onto its neighbour:

.. code-block:: text

   FAIL macro u_compressor.u_bucket_table.u_bucket_bank_1.u_macro: overlaps u_compressor.u_bucket_table.u_bucket_bank_0.u_macro

On the lane as it stood the checks failed on one endpoint, the first stage
of the configuration request's synchronizer. ``cfg_req`` is bounded by a
``set_max_delay`` but has no input delay, so ``check_setup`` counts the
flop's D pin as unconstrained, although the sign-off check ``constrained``
accepts the bound. The rule now gives such an endpoint a second look: when
only input ports reach it, they get a zero input delay inside the check, and
the endpoint passes only if every path to it then falls in the path-delay
group of a ``set_max_delay``. With the bound on the configuration inputs
removed from a copy of the constraints, the rule fails as it should:

.. code-block:: text

   FAIL check_setup: unconstrained endpoint u_cfg_target.u_req_sync.stage[0]$_DFF_P_/D from an input with no delay and no set_max_delay
   FAIL report_checks -unconstrained: 42 endpoints, first u_cfg_target.reg_read$_SDFF_PP0_/D

The same checks on the top (not part of CI) find 32 unconstrained endpoints
(16 of the top's ``scan_out`` bits, which the functional mode ties low in
the RTL, and the reset pins of the eight lanes' timing models) and 116
unconstrained paths, the first to the write clock pin of a bucket-table SRAM
behind its clock gate.
