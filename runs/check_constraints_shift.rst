Constraint check in shift mode
==============================

``make check-constraints`` failed on the top in shift mode. The top is timed
with the lanes as their Liberty model, and the model was written from the
lane's func constraints alone. It has checks on ``lane_clk`` and
``swp_clk`` only, and in shift mode ``lane_clk_N`` is held low at the top,
so nothing at the lane pins that the lane's ``lane_clk`` registers sample
had a check. On lane R7 and top R17 the session listed 12,722 endpoints,
and the check failed on 12,704 of them and on a warning of the timer that
the eight lanes' ``lane_clk`` pins, which carry clock arcs in the func
model, are tied:

.. code-block:: text

   Warning: There are 12722 unconstrained endpoints.
   check constraints: FAIL build/checks/before/sce_top.shift.log, 12705 findings

.. list-table::
   :header-rows: 1

   * - unconstrained endpoints
     - count
   * - lane ``tap`` pins
     - 12,288
   * - lane ``cfg_wdata``, ``cfg_addr``, ``cfg_req`` and ``cfg_write`` pins
     - 336
   * - lane ``strobe`` and ``scan_in[0]`` pins
     - 16
   * - ``wp_hit_N`` ports
     - 48
   * - ``scan_out[2N]`` ports, the ends of the lanes' ``lane_clk`` chains
     - 8
   * - first stages of the APB block's acknowledge synchronizers
     - 8

The lane now has a second model for each corner, written by
``flow/lane/views.tcl`` with ``MODE=shift`` from its shift constraints,
one corner a session and without the driving cell, as the func models are
(``build/lane/sce_lane_shift_<corner>.lib``). The check reads it at the
top when the constraint file is a shift file. No constraint was changed.
The func models and the abstract rebuilt with the new script are
byte-identical to those of lane R7, so the top's layout reads the same
files as before.

.. list-table::
   :header-rows: 1

   * - level and mode
     - listed by ``check_setup``, before
     - verdict, before
     - listed, after
     - verdict, after
   * - lane func
     - 3
     - PASS
     - 3
     - PASS
   * - lane shift
     - 1,537
     - PASS
     - 1,537
     - PASS
   * - top func
     - 38
     - PASS
     - 38
     - PASS
   * - top shift
     - 12,722
     - FAIL, 12,705 findings
     - 18
     - PASS

The 18 endpoints left in the top's shift mode are the lanes' ``lane_rst_n``
and ``swp_rst_n`` pins, which a ``set_max_delay`` alone bounds, and
``apb_paddr[1:0]``, which reach no register. ``make test-check-constraints``
still refuses its misspelled synchronizer pin.

.. code-block:: text

   check constraints: PASS build/checks/constraints/sce_lane.func.log (3 endpoints bounded by a set_max_delay alone)
   check constraints: PASS build/checks/constraints/sce_lane.shift.log (1537 endpoints bounded by a set_max_delay alone)
   check constraints: PASS build/checks/constraints/sce_top.func.log (38 endpoints bounded by a set_max_delay alone)
   check constraints: PASS build/checks/constraints/sce_top.shift.log (18 endpoints bounded by a set_max_delay alone)

Each model session took 41 to 52 s on 4 threads, and the whole check of
both levels in both modes 20 s.

The lane's shift constraints put one clock on both ``scan_clk`` and
``swp_clk``, and the model relates every arc to the ``scan_clk`` pin, those
of the ``swp_clk`` registers too. At the top, ``scan_clk`` reaches the lanes'
``scan_clk`` pins at 270 ps and their ``swp_clk`` pins at 418 to 426 ps
(SS, extracted), so the model launches and captures the readback link
about 150 ps early. With it the top's worst shift-mode hold at SS reads
-37.4 ps, at ``u_collector.u_column_2.word_data[35]`` from
``u_lane_2/rb_data[35]``, where the func model gives that register +125.0
ps and the whole top +39.6 ps. At ``u_lane_0/scan_in[1]`` the shift model
gives 203.3 ps of hold slack and the func model 101.1 ps. A model written by
OpenROAD instead repeats every arc on both pins, so each port is timed
against both arrivals. The model is therefore used for the constraint check
alone. A clock of its own
on the lane's ``swp_clk`` port in the lane's shift constraints would give
each arc its own pin, but it changes the lane's shift-mode timing and needs
both levels rebuilt and signed off again.

Not checked: sign-off still reads the func models at the top in both modes,
so its shift-mode run was not repeated, and ``make views`` was not rerun as
a whole. Only the three shift-mode models were copied into
``build/views/lane/``.
