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
that names a missing port and pin, and with one cell's VDD pin disconnected:

.. code-block:: text

   FAIL constraints: [WARNING STA-0366] port 'no_such_port*' not found.
   FAIL constraints: [WARNING STA-0471] set_false_path does nothing: one of its lists is empty.
   FAIL constraints: [WARNING STA-0363] pin 'no_such_cell/D' not found.
   FAIL constraints: [WARNING STA-0473] set_max_delay does nothing: one of its lists is empty.
   FAIL supply: _15083_/VDD unconnected

The lane has no macros, so the macro rule was tried on a copy of the top's
global placement with one bucket bank moved 10 um down onto its neighbour:

.. code-block:: text

   FAIL macro u_compressor.u_bucket_table.u_bucket_bank_1.u_macro: overlaps u_compressor.u_bucket_table.u_bucket_bank_0.u_macro

On the lane as it stands the checks fail on one endpoint, the first stage
of the configuration request's synchronizer. ``cfg_req`` is bounded by a
``set_max_delay`` but has no input delay, so ``check_setup`` counts the
flop's D pin as unconstrained. The same checks on the top (not part of CI)
find 32 unconstrained endpoints (16 of the top's ``scan_out`` bits, which
the functional mode ties low in the RTL, and the reset pins of the eight
lanes' timing models) and 116 unconstrained paths, the first to the write
clock pin of a bucket-table SRAM behind its clock gate.

.. code-block:: text

   Warning: There is 1 unconstrained endpoint.
     u_cfg_target.u_req_sync.stage[0]$_DFF_P_/D

Both are for the constraints to settle. The early sign-off run on the
lane's DEF (``signoff run signoff/sce_lane.toml --early``) passes its lock,
placement, constrained, exceptions and sdc checks in 2.5 minutes, and notes
the configuration ports as timed by ``set_max_delay`` alone. On the top's
netlist it takes 18 minutes and fails ``constrained`` on the 16 top-level
``scan_in`` bits, which have no input delay in func mode. It also notes
that the lane's Liberty is looked for under ``build/sce_lane/``, while the
flow writes the lane's views to ``build/lane/``.

The netlist of this step, with the scan flops swapped in, was proved equal
to the lane's RTL in 9 s with ``scan_en`` held at 0. The proof needs the
SLVT Liberty besides RVT and LVT, because placement repair picks SLVT cells
(83 in the lane, 0.4%, and 807 at the top, 3.4%), while the equivalence
job lists RVT and LVT only.

The floorplan check (``scripts/check_floorplan.py``) was seen to fail on the
small case ``tests/cases/lane_pin_edge/bad.def``, in which ``tap[1]`` sits
on the spine edge, and ``make test-check-floorplan`` expects that failure:

.. code-block:: text

   MISS pins: tap[1] is on the south edge, cluster pins belong on the north edge
   check_floorplan: 1 misses in tests/cases/lane_pin_edge/bad.def
