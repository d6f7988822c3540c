CI run time
===========

CI measured 20 to 27 minutes against its 20-minute aim, most of it in the
top's early sign-off check on the synthesized netlist. One run of that check
on two threads, with the machine lightly loaded, took 18.4 minutes:

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - synthesis of the top
     - about 30 s
   * - the lane's model, exported netlist and stub Liberty
     - about 20 s
   * - six timing sessions (func and shift at SS, TT and FF), side by side
     - func 20 to 25 s, shift about 85 s
   * - exceptions audit at SS, func mode
     - 1 min 35 s
   * - exceptions audit at SS, shift mode
     - 16 min 4 s

.. code-block:: text

   PASS exceptions 2 of 2 items passed, 1075 s
   PASS constrained ... 1077 s

The cost lies in the tap and strobe inputs, 12,296 of the top's 13,133
ports. In shift mode they all carry an input delay on the one clock,
scan_clk, while in func mode they are spread over the eight lane clocks.
The timer keeps a tag for each input-delay port and hashes those of one
clock into one bucket, so its work grows with the square of such ports per
clock, and the audit updates timing many times. In the timer's published
source, the hash that its tag table uses (the tag's match hash) is made of
the transition, the analysis point, the clock information and the
exception states, and leaves the input delay out, while the equality test
compares it: every input-delay tag of one clock edge, transition and
analysis point falls into one bucket and is compared with all the others
there. Timed by a script of the
project's own on the exported netlist at SS (ideal clocks, one thread), the
first full update took 48 to 67 s in shift mode as committed, 11.3 s with
the delays of only four lanes' taps, 0.1 s with none, and 4.7 to 7.9 s in
func mode.

No lever on the project's side shortens this without weakening a check:
the limits require a shift-mode budget on every port, the constraints hold
no costly search, and CI already runs the lane's and the top's early checks
side by side (``make -j4 ci``). CI therefore stays above its aim by the
length of this one step.

A whole CI run in a clean clone of commit 3468b40 with an empty HOME passed
in 29.3 minutes, with the top's layout runs going on beside it; the top's
early check ended last, its shift-mode sdc items at 1,750 s:

.. code-block:: text

   PASS  sdc          31 of 31 items passed, 1750 s
   SIGNOFF PARTIAL sce_top (not signed off): 3 passed; not applicable: lock, placement; ...
   EXIT 0

A CI run in a clean clone of commit 3e8daf3 with an empty HOME passed in 31
minutes (06:44 to 07:15 UTC), beside a whole sign-off run of the top, a
partial one and the target scripts, which kept all 15 cores busy. The top's
early check again ended last. The top's constraints still give the 12,296
tap and strobe ports their shift-mode budgets on ``scan_clk``.

A CI run in a clean clone of commit 2ed4c31 with an empty HOME passed in
19.9 minutes on a lightly loaded machine (a constraint check of the top ran
beside it for a few minutes), with the top's early check again ending last (sdc 31 of 31 at
1,179 s). That commit adds the bad cases of the pin-buffer and cluster-net
checks to CI, which take seconds.

A CI run in a clean clone of commit 3f34e8b, which carries the top's
shift-mode clock alignment, with an empty HOME passed in 19.7 minutes
(1,184 s), beside one single-threaded timing audit of the release run,
with the top's early check ending last (sdc 31 of 31 at 1,174 s).

A CI run in a clean clone of commit c9f3946, which builds the xbar_clk tree
in SLVT, with an empty HOME passed in 35.1 minutes (2,106 s). Two whole
sign-off runs of the top, the target scripts and the hand-off views ran
beside it and kept the machine over its 15 cores (load 18 to 20). The top's
early check again ended last (sdc 31 of 31 at 2,093 s against 1,174 s on
the lightly loaded run of 3f34e8b), so the time follows the load and not
the commit.

A second CI run, in a clean clone of commit f7eb12c with an empty HOME,
passed in 29.8 minutes (1,787 s) beside three single-threaded timing
audits (load 3). The top's early check ended last again, with sdc 31 of 31
at 1,775 s against 1,174 s on commit 3f34e8b, and the lane's early check
took 709 s. This machine was replaced since the run of 3f34e8b, and the
early checks, which run one timer process each, take about half as long
again on it; the 20-minute aim is not met here.

A CI run in a clean clone of commit a474f72, which keeps the top's repairs
to the limits, with an empty HOME passed in 33.9 minutes (2,033 s), beside
a whole sign-off run of the top, two partial ones and two layout runs (load
about 20). The changes of that commit and the five before it touch only
the top's stages after placement, the layout hooks and the own checks;
CI runs none of these but the hooks' own test.

The CI runs of the last four commits that reached main, each on an idle
machine, took 990 s, 1,240 s, 1,867 s and 2,153 s; the last two ran after
the machine was replaced, and the last one on commit 2e3ab1d, whose CI
work equals that of a474f72. In a CI run of this machine with
15 cores busy (clone of a474f72), the top's early check ran from 07:19 to 07:53 UTC
and its shift-mode audit at SS alone 29.5 minutes (07:23:25 to 07:52:55),
against 6 minutes for the func-mode audit and 3.5 minutes for the six
timing sessions before them. The step is one single-threaded timer
process, so the load barely changes it, and the 20-minute aim is missed on
this machine by the length of that one process.

A CI run in a clean clone of commit c463372 (the link requester's extra
cycle, the new bench and the top's delay-cell setting) with an empty HOME
passed in 30.6 minutes (1,833 s, 19:50 to 20:21 UTC), beside the top's
whole sign-off run, whose two remaining timing audits (one process each)
were then the only other busy processes.
A CI run in a clean clone of commit 1911a18, which changes only records
and documents after c463372, passed in 35.8 minutes (2,147 s) on an
otherwise idle machine.

The machine was replaced again before commit e880536 (the load of every
lane in the start cycle, the link requester's two closing cycles and their
tests). A CI run in a clean clone of that commit with an empty HOME passed
in 7.4 minutes (445 s, 06:21 to 06:28 UTC), beside the top's whole sign-off
run, whose two timing audits at SS were then running. The top's early
check, shift-mode audit included, took about 6 minutes of it. The 20-minute
aim is met on this machine.
A CI run in a clean clone of commit 75b9060, which changes only records,
documents and the tools' notes after e880536, passed in 5.8 minutes
(346 s) on an otherwise idle machine.
