Specification
=============

Epidote-SCE is the snapshot capture engine of the emulation processor. It
serves the chip's eight fabric clusters. On a capture strobe, a cluster's
1,536-bit user-state tap is copied into shadow flops without stopping the
cluster's clock. The capture is then handed to a readback chain, and the
chains of all lanes are swept into an LZ-style compressor whose tokens leave
over a 128-bit AXI4-Stream. Snapshots give debug visibility and the sampled
activity from which power estimates are made.

The engine is built in ASAP7 for an 850 MHz sweep clock. Every figure in this
document is at the slow corner (SS, 0.63 V, 100 C) unless another corner is
named. Sizes are estimates until they are replaced by the counts of the first
synthesis, and figures that rest on the SRAM macros' typical-only views are
estimates throughout. Port-level behaviour, register maps and word formats
are given in the Interface specification, which this document refers to by
section.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - copies
     - cells (estimate)
     - contents
   * - lane
     - ``sce_lane``
     - 8 instances of one hardened block
     - 22,000
     - shadow register, watchpoints, readback chain and CRC, lane registers
   * - top
     - ``sce_top``
     - 1
     - 15,000 and 22 SRAMs
     - collector, sweeper, compressor, capture buffers, AXI4-Stream, APB
       block, pass-through bus

The sizing parameter is ``WATCHPOINTS`` (W), the number of watchpoints in a
lane. Any value from 3 to 6 is accepted, and it is set to 6, the value whose
lane size comes nearest the 22,000-cell estimate (see the synthesis record). It changes the lane's
size more than any other choice and has no effect on throughput. The lane's
pins are laid out for W = 6, so a change of W does not move a pin.

Data flow
---------

Capture
~~~~~~~

``strobe`` is registered once. While the lane is armed, the registered
strobe opens the clock gates of the shadow register for one ``lane_clk``
cycle, so the tap value of the cycle after the strobe is captured and
``lane_clk`` never stops. The shadow is split over about 30 clock gates of
about 50 flops each. With each capture the lane stores a tag that holds its
accepted-capture and overrun counts, whose sum is the capture's strobe
number. The lane is then full and disarmed until the capture has been handed
over. A strobe that finds the lane disarmed is dropped and counted as an
overrun (Interface, section Capture).

Watchpoints
~~~~~~~~~~~

Each of the W watchpoints selects one of the 24 tap words, registers it and
compares it with a 64-bit value under a 64-bit mask. The result is registered
as the hit, gated by the watchpoint's enable bit, and that register drives
``wp_hit`` directly. Select, value and mask are staged by APB writes. They
become active together while the watchpoint is disabled and hold while it is
enabled, so a compare never sees half of a 64-bit update (Interface, section
Watchpoints).

Transfer
~~~~~~~~

The shadow is handed from ``lane_clk`` to the lane's ``swp_clk`` side over a
four-phase handshake (``full``, ``taken``). While the ``swp_clk`` side sees a
full shadow it raises ``rb_ready``. On ``rb_load`` from the sweeper, the
readback chain (24 words of 64 bits and the tag) loads the whole shadow in
one ``swp_clk`` cycle and raises ``taken``. The lane drops ``full`` when
``taken`` arrives and is armed again when ``taken`` has fallen, so the next
capture can be taken while the chain shifts out.

Chains are loaded only at a snapshot boundary, and all ready enabled lanes
are loaded in the same cycle. Every lane therefore re-arms at the same point
of the sweep, and lanes cannot drift apart by one capture when strobes come
faster than the drain. The shadow does not change between its strobe and the
return of ``taken``. The shadow and chain data flops have no reset, so a load
that races a lane reset still takes one whole capture.

Readback
~~~~~~~~

A started chain shifts out one 64-bit word per ``swp_clk`` cycle for 24
cycles. A 25th word follows with the CRC-32 of the 24 data words in its lower
half and the low 16 bits of the tag's two counts in its upper half
(Interface, section Transfer and readback).

The collector is a pipeline along the spine with one register stage for each
column of lanes. Each stage takes the word from the stage to its west or from
one of its own two lanes. No wire of this path spans more than one lane pitch
in a cycle, and the spine carries about 70 readback wires in place of
8 x 64.

Sweeper
~~~~~~~

The sweeper starts a snapshot when the bucket table has been cleared, a
capture buffer is free, the previous snapshot's lanes have shifted out, and
either every enabled lane is ready or the sweep timeout has expired. The
timeout (``SWEEP_TIMEOUT``) counts ``swp_clk`` cycles from the first cycle in
which an enabled lane is ready and the other start conditions hold. It
restarts from zero when a snapshot starts or when no enabled lane is ready,
so a write to ``LANE_ENABLE`` that leaves an enabled lane ready does not
restart it. In the start cycle every ready enabled lane receives
``rb_load``, through one register beside its column that the sweeper's load
register drives directly, whereas ``rb_start`` passes one collector register
per column. A lane that is disabled, in reset or not ready is absent from
the snapshot. With a nonzero timeout, one lane held in reset cannot stall the
others for longer than the timeout.

Lanes are drained east column first, in the order 3, 7, 2, 6, 1, 5, 0, 4, on
a fixed timetable. The next lane is started 25 + L(N) - L(M) cycles after
lane N, where M is the next lane and L is a lane's latency from ``rb_start``
to its first word at the compressor. The collector stages select by the same
timetable, and the words of consecutive lanes follow each other with no gap.

A snapshot consists of a header, 25 words for each delivered lane and a
closing word. The closing word lists the delivered lanes and flags a
disagreement between their strobe numbers. The flag cannot go in the header,
because the counts arrive in each lane's last word.

The drain time follows from the word count. The stream of a full snapshot
holds 1 + 8 x 25 + 1 = 202 words. Six further cycles are kept for the load,
the first ``rb_start`` and the first lane's path through the collector, so
the last word enters the compressor at most 208 cycles after the start cycle.
At 1.176 ns a cycle this is 244.6 ns, or about 50 Gbit/s of snapshot data.
``DRAIN_MAX`` holds the longest interval seen, and the bench reports it for
the workload run.

Compressor
~~~~~~~~~~

Every word of the stream gets a 10-bit position. It is written at its
position modulo 512 into all four copies of the history. A 9-bit hash of the
word selects one of 512 buckets, each of which holds the four most recent
positions with that hash and a valid bit for each. The bucket is read, the
new position is inserted at the front and the bucket is written back, with a
bypass for updates that are still in flight.

Every word reads its own four candidates, one from each history copy, so no
read address depends on a compare. A history write leads the candidate reads
of its word by 3 cycles. In the cycle that reads the candidates of word p,
the history is writing word p + 3, whose address is that of distance 509, and
distances 510 and 511 already hold newer words. A candidate is therefore used
only at distances 1 to 508 (511 less the write lead).

An open match continues when a candidate equals a live position plus one and
its data compares equal. This match-extension loop (16 ten-bit position
compares, four 64-bit data compares, the alive bits, the longest select and
the pointer advance) closes in one ``swp_clk`` cycle with no SRAM inside it,
so the compressor accepts one word in every cycle and never stalls within a
snapshot. A continuation that has been pushed out of its bucket ends the
match early, which costs compression but never correctness.

A match of two or more words gives a match token (distance and length), and
any other word gives a literal token. Token formats, the hash and the exact
chain rules are in Interface, section Compressor.

Capture buffers and AXI4-Stream
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Tokens are packed into 128-bit lines and written into one of two 256 x 128
capture buffers while the other drains over AXI4-Stream. The line that holds
the end token carries ``axis_tlast``.

The worst case is a snapshot of 202 literals, because a match token of 18
bits replaces at least two literals of 65 bits. It needs
202 x 65 + 18 = 13,148 bits, or 103 lines, which fits one buffer with room to
spare. A snapshot of n words arrives over at least n cycles and fills at
most (65n + 18) / 128 lines, rounded up, so with ``axis_tready`` high a buffer
drains in about half the time that the other takes to fill. The stream therefore slows
the sweeper only when the receiver applies backpressure. The sweeper
then waits between snapshots, the lanes keep their chains, and later strobes
are counted as overruns.

Configuration
~~~~~~~~~~~~~

The APB block is at the west end of the spine. Every register lives in the
clock domain that it controls and is reached over a four-phase request and
acknowledge handshake. The lane link returns one byte per transfer to keep
the spine narrow. A read of byte 0 copies the whole register into a holding
register that serves bytes 1 to 3, so a counter that changes during the read
is never torn. An access to a domain in reset, or to an undefined address,
ends with ``apb_pslverr`` (Interface, sections Registers and APB behaviour).

Pass-through bus
~~~~~~~~~~~~~~~~

The emulator's 256-bit inter-cluster bus enters on the west edge, passes two
``xbar_clk`` registers in the spine and leaves on the east edge two cycles
later. It has no handshake and no connection to the rest of the engine.

Memories
--------

All SRAMs are placed at the top and are used through wrappers.

.. list-table::
   :header-rows: 1

   * - function
     - count
     - organization
     - macro
     - wrapper
   * - bucket table
     - 4
     - 512 buckets of 4 x (10-bit position and valid bit), one bucket a
       row, bank = bucket[8:7]
     - ``fakeregfile_128x64`` (1R1W, 8.36 x 33.6 um)
     - ``sram_1r1w_128x64``
   * - history
     - 16
     - 4 copies of 512 x 64, bank = position[8:7]
     - ``fakeregfile_128x64``
     - ``sram_1r1w_128x64``
   * - capture buffers
     - 2
     - 256 lines of 128 bits each
     - ``fakeram_256x128`` (1RW, 16.72 x 84 um)
     - ``sram_1rw_256x128``

Each wrapper gates its macro's clocks, so a bank is clocked only in a cycle
in which it is read or written. Every macro input is driven directly by a
register, with no logic between them.

A read and a write of one address in the same cycle never reaches a macro.
The bucket update is bypassed in logic, and the history's distance window
keeps reads away from the address being written. A behavioural model would
return the old word in that case while the silicon may not, so the 1R1W
wrapper asserts in simulation that the read and write addresses differ
whenever both ports are enabled.

The macros have typical-corner views only (0.7 V, 25 C). Every figure that
rests on them is an estimate, and sign-off applies a 10% derate to them.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - skew
     - insertion
     - reaches
   * - ``lane_clk_0`` to ``lane_clk_7`` (``lane_clk`` in a lane)
     - 1.25 ns (800 MHz)
     - 80 ps
     - 350 ps at most, built to about 250 ps
     - its own lane only
   * - ``swp_clk``
     - 1.176 ns (850 MHz)
     - 100 ps
     - 595 ps through both levels
     - top and every lane
   * - ``xbar_clk``
     - 1.0 ns
     - 80 ps
     - 350 ps
     - top only
   * - ``apb_clk``
     - 10 ns
     -
     -
     - top only
   * - ``scan_clk``
     - 10 ns
     -
     -
     - every domain, shift mode only

All clocks are asynchronous to each other. Setup uncertainty is 3% of each
period and hold uncertainty is 8 ps. Every crossing passes a synchronizer
wrapper or a four-phase handshake whose data is held stable. Crossings are
timed with ``set_max_delay`` and ``set_false_path -hold`` rather than with
clock groups, so every crossing keeps a bound on its delay.

Resets
------

Each domain has an active-low reset port. The reset is asserted
asynchronously at a reset synchronizer and acts synchronously on the domain's
flops, because the kit's scan flops have no reset pin. The domain's clock
must therefore run while its reset is asserted. A domain leaves reset on the
second or third rising edge of its clock after the port rises. A reset clears
its own domain and that domain's side of every handshake, and the other side
returns to idle when it sees the reset. Any domain can be reset alone in
mid-traffic, and no port accepts a transfer while the logic behind it is in
reset.

.. list-table::
   :header-rows: 1

   * - reset
     - what a reset of this domain alone does
   * - ``lane_rst_n_N``
     - Clears lane N's counters, holding register, watchpoint settings and
       enables, and ``full``, and sends a flush request to the lane's
       ``swp_clk`` side. Strobes during the reset are ignored and not
       counted. The lane stays disarmed until the ``swp_clk`` side has
       cancelled or finished any load, dropped ``taken`` and acknowledged the
       flush, so a strobe in the first cycle after the reset is dropped as an
       overrun. A load decided before the flush takes the old capture whole.
       The configuration link ignores requests, and APB accesses to the lane
       end with ``apb_pslverr``.
   * - ``swp_rst_n``
     - Resets the top's ``swp_clk`` logic and the ``swp_clk`` side of every
       lane. Cuts a snapshot in flight without ``axis_tlast``, empties both
       capture buffers and holds ``axis_tvalid`` low until the reset ends.
       Positions and the snapshot number restart from 0, and the bucket
       table is cleared in 128 cycles before any lane is started. The engine
       registers in ``swp_clk`` return to their reset values, so
       ``LANE_ENABLE`` must be written again. A capture that was already loaded into a chain is not
       delivered. A full shadow that was not loaded stays in its lane and is
       offered to the next snapshot, whose header flags the reset.
   * - ``apb_rst_n``
     - Ends the handshakes in flight. A write in flight may or may not take
       effect. Registers in other domains keep their values.
   * - ``xbar_rst_n``
     - Clears both pipeline registers, so ``xbar_out`` is zero until two
       cycles after the domain leaves reset.

The outcome of each case in which a reset meets a transfer is listed in
Interface, section Where requests meet.

Modes
-----

The design has two modes, which are constrained and signed off separately.
In ``func`` every clock runs at its own period. In ``shift`` (``scan_mode`` =
1, ``scan_en`` = 1) a test clock multiplexer at each clock root selects
``scan_clk``, and every port has 3 ns of input and output budget. The roots
of ``swp_clk``, ``xbar_clk`` and ``apb_clk`` are at the top, and the root of
``lane_clk`` is inside each lane. ``scan_mode`` and ``scan_en`` change only
while every functional domain is in reset.

In shift mode the functional crossings, such as the 1,536 shadow-to-chain
paths of a lane, become paths within one clock between different trees. The
D pins of those flops are not selected while ``scan_en`` is 1, so the shift
constraints keep the same ``set_max_delay`` and ``set_false_path -hold`` as
func mode. The scan shift simulation shows that every flop loads its scan
input.

Scan
----

Every functional flop is a scan flop except those of the reset
synchronizers. No chain crosses a clock tree or the boundary between levels,
so there are 20 chains.

.. list-table::
   :header-rows: 1

   * - chains
     - level
     - domain
     - ports
   * - 1 per lane
     - lane
     - ``lane_clk``
     - ``scan_in[2N]``, ``scan_out[2N]``
   * - 1 per lane
     - lane
     - ``swp_clk``
     - ``scan_in[2N+1]``, ``scan_out[2N+1]``
   * - 2
     - top
     - ``swp_clk``
     - bits 16 and 17
   * - 1
     - top
     - ``xbar_clk``
     - bit 18
   * - 1
     - top
     - ``apb_clk``
     - bit 19

Chain lengths follow from the netlist. The lane's ``lane_clk`` chain holds
the shadow and the watchpoint settings and is the longest, at about 3,000
flops (estimate).

Floorplan
---------

The outline is 420 x 154 um (2.7:1). Lanes 0 to 3 form the north row and
lanes 4 to 7 the south row, west to east, and lanes in a row abut. The south
lanes are mirrored about the x axis, so every lane has its tap edge on the
die edge and its spine edge on the spine. The spine runs between the rows,
and the compressor block fills the east end at full height.

.. list-table::
   :header-rows: 1

   * - region
     - size
     - contents
   * - lane
     - 80 x 67 um at 54% utilization
     - cluster pins on the north edge, spine pins on the south edge
   * - spine
     - 320 x 20 um
     - collector stages, first ``xbar_clk`` stage, APB block, lane
       configuration, clock trunks, compressor logic that does not sit at a
       macro pin
   * - compressor block
     - 100 x 154 um
     - bucket column, four history columns, two capture buffers, second
       ``xbar_clk`` stage, AXI4-Stream and ``xbar_out`` pins

The die-area goals (7,000 um\ :sup:`2` a lane, 77,000 um\ :sup:`2` the die)
set the final outline, read at the scan swap like the lane's utilization.
Each lane is 93.744 x 74.52 um (6,986 um\ :sup:`2`), so that two lane rows
and the 20.52 um spine are 169.56 um tall and hold the two capture buffers
stacked in one column (2 x 84 um). The compressor block is then 79.056 um
wide: five register-file columns and the capture column (58.52 um), two pin
channels of 5.016 um between facing register-file columns, an east channel
of 5.016 um between the capture buffers' pins and the stream ports, and a
first channel of 5.488 um where the spine meets the block. The bucket column
stands two banks below and two above the spine's height, so that the spine
runs on into the block and its wires to the macros have room to turn. The die is
454.032 x 169.56 um (76,986 um\ :sup:`2`), and the top's cells and macros
fill 51.9% of the area outside the lanes.

Lane size
~~~~~~~~~

A lane holds about 4,600 flops (3,072 shadow and chain bits, about 1,320 for
four watchpoints, and the tags, CRC, counters and handshakes). As scan flops
of 0.365 um\ :sup:`2` they take 1,680 um\ :sup:`2`. The other 17,400 cells
average about 0.07 um\ :sup:`2` (4.8 sites of 0.0146 um\ :sup:`2`) and take
1,220 um\ :sup:`2`. The lane's 2,900 um\ :sup:`2` of cells at 54% need
5,370 um\ :sup:`2`, about 80 x 67 um. The utilization is lower than the
top's because the tap pins crowd the long edge.

Lane pins
~~~~~~~~~

The north edge carries 1,545 pins: 1,536 tap bits, ``strobe``, ``lane_clk``,
``lane_rst_n`` and six ``wp_hit`` bits. They are placed on M3 and M5, whose
pitches in the kit's technology LEF are 36 nm and 48 nm. The 80 um edge has
80 / 0.036 = 2,222 tracks on M3 and 80 / 0.048 = 1,666 on M5, 3,888 in all,
so the pins use 40% of them and neither layer needs more than half of its
tracks. The tap pin order is one file, read by the lane's pin placement and
by the top, so every top port sits at the lane pin that it feeds.

The spine edge carries the 129 pins of the readback link, the configuration
link, ``swp_clk``, ``swp_rst_n`` and the scan ports.

Spine
~~~~~

About 520 wires run along the spine from west to east. The pass-through bus
is 256 of them, and the readback collector, the lane links, resets and scan
make up the rest. A spine 20 um high has 416 tracks on M4 and 312 on M6, 728
in all, so the wires use about 70% of them. The final height is the narrowest
that global routing accepts.

The first ``xbar_clk`` register is placed about 110 um from the west edge and
the second at the west side of the compressor block, about 100 um from the
east edge. The input and output segments each have 470 ps of their
1,000 ps cycle after the 500 ps port budget and the uncertainty.

Compressor block and macro channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block holds seven macro columns. The bucket column and each history
column (one copy each) are four 1R1W macros stacked to 134.4 um, and the two
capture buffers stand side by side near the east edge. Every macro has all its
pins on one edge, on M4. Macros therefore stand in pairs that face a shared
pin channel of about 6 um, and the pairs abut back to back. The width is
5 x 8.36 + 2 x 16.72 + 4 x 6 = 99.2 um, which gives the 100 um block. No
plain channel is wider than 12 um.

Layers and power grid
~~~~~~~~~~~~~~~~~~~~~

Lanes route on M1 to M6, and their supply pins are straps on M6. The top
routes signals on M1 to M7 and carries power on M8 and M9, fed from a bump
array on M9. Top straps reach the lanes' M6 supply pins and the macros' M4
supply pins. Signals cross the compressor block above the macros, on M5 to
M7.

Top utilization
~~~~~~~~~~~~~~~

Top utilization is (top cells + macros) / (core - lane footprints). The core
is 420 x 154 = 64,680 um\ :sup:`2` and the eight lanes take
42,880 um\ :sup:`2`, which leaves 21,800 um\ :sup:`2`. The macros take
20 x 280.9 + 2 x 1,404.5 = 8,427 um\ :sup:`2`. The top's 15,000 cells hold
about 4,500 flops (many of them the registers that drive the macros) and take
about 2,400 um\ :sup:`2`. The sum of 10,800 um\ :sup:`2` gives about 50%,
against the specification's 52%. The first synthesis, the narrowest spine
that global routing accepts and the macro channels decide the final figure.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - item
     - budget
   * - tap and strobe hold
     - data changes 300 ps after ``lane_clk`` at the pin, about 40 ps of
       margin with a 250 ps tree, no delay cells on the taps
   * - tap and strobe setup
     - about 600 ps for the port-to-shadow path, without credit for the
       tree's insertion
   * - strobe
     - one register, then about 30 clock-gate enables within one ``lane_clk``
       cycle
   * - ``wp_hit``
     - 665 ps output delay from the lane's mean clock arrival, and a hold
       requirement against the cluster's latest clock arrival
   * - match loop
     - about 800 ps for the compares, continuation, select and pointer
       advance, wires included
   * - SRAM hold
     - 50 ps at every macro input at every corner
   * - ``swp_clk`` tree
     - 345 ps from the top's root to the lane pins, at most 250 ps inside a
       lane, registers of both levels within 100 ps
   * - hold buffers
     - under 8% of cell area in each lane and under 10% at the top
   * - SLVT
     - at most 25% of cells at each level
   * - static IR drop
     - 3% per rail in total, 2.4% for the top to the lane pins and 0.6%
       inside a lane

Tap and strobe
~~~~~~~~~~~~~~

Tap and strobe are timed against ``lane_clk`` at the pin, not against the
mean arrival at the registers. The cluster's data changes 300 ps after the
edge at the pin. A 350 ps tree with the 5% derate and the 8 ps uncertainty
would need the data to hold until 376 ps, so every tap bit would need about
70 ps of delay cells, 5 to 8% of the lane's cell area. The whole ``lane_clk``
tree is therefore built to about 250 ps, and 350 ps is a ceiling, not the
aim. The data must then hold until 271 ps, and 300 ps plus the port buffer
leaves about 40 ps. Note that SS is the binding corner for this hold check,
because the outside hold time does not shrink at the fast corner while the
tree does.

For setup the data is valid 600 ps after the edge and is captured at the
next edge. With 37.5 ps of uncertainty and the flop's setup time, about
600 ps remain for the path from the port to the shadow and to the watchpoint
word select. The tree's insertion adds to this margin.

The registered strobe reaches about 30 clock-gate enables through a buffer
tree in one cycle. The path has more than 1 ns, and the gates are placed
among their flops.

Watchpoint hits
~~~~~~~~~~~~~~~

A hit register leaves about 1,250 - 665 - 37.5 = 548 ps for its
clock-to-output and the route to the pin. The lane's 250 ps tree launches a
hit before the cluster's tree, which is up to 350 + 80 = 430 ps deep, samples
the same edge. A hit that reaches its pin too early would be taken one cycle
early. The constraints therefore require each hit to arrive no earlier than
the cluster's latest clock arrival, scaled by corner, and hold buffers on
the W hit outputs meet it. The 665 ps setup budget is unchanged.

Match loop
~~~~~~~~~~

The loop starts at a macro's clock. From the 1,176 ps cycle, 35 ps of
uncertainty and 240 ps of macro clock-to-output (218 ps in the typical view
plus the 10% derate) leave 901 ps. The 5% derate on the logic leaves 858 ps,
and about 60 ps are kept for the capturing flop's setup and for the derate on
the clock paths that the two ends do not share. About 800 ps remain for the
16 position compares, four data compares, alive bits, longest select and
pointer advance, wires included. This figure rests on the typical-only view
and is an estimate.

SRAM hold
~~~~~~~~~

Every macro input needs 50 ps of hold, and the typical-only view does not
shrink it at the fast corner. The registers that drive macros are placed on a
clock branch at least 50 ps later than the macro clock pins at SS, which is
about 30 ps at FF. The remainder is met by hold buffers, counted in the top's
hold-buffer share. These figures are estimates.

Clock trees and hold buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``swp_clk`` insertion of 595 ps is split as 345 ps at the top and at most
250 ps inside a lane, and the top's own ``swp_clk`` registers are built to
the same arrival within the 100 ps window. The ``lane_clk`` tree is kept
near 250 ps for the tap hold margin.

Hold buffers are budgeted by source: taps (none with the 250 ps tree), scan
shift (about 2% of a lane's cells), the boundary between levels, the
``wp_hit`` outputs and the SRAM inputs. The share is measured per level from
the final databases, and SLVT cells are counted the same way.

IR drop
~~~~~~~

The specification's limit is 3% per rail, 18.9 mV at 0.63 V. The drops of
the two levels add, so the top is given 2.4% (15.1 mV) from the bumps to the
lane supply pins and each lane 0.6% (3.8 mV) inside it. Each 1R1W macro
counts 1.5 mW and each capture buffer 3 mW, 36 mW for the 22 macros. The
macros' clock energy in their typical-only views comes on top, which is why
their clocks are gated. The power and drop figures are estimates.

Targets
-------

No figure above has been measured yet. The targets are 850 MHz on
``swp_clk`` with the other clocks at their periods, a drain of at most 208
cycles in the bench's workload run, and hold met at SS, TT and FF in both
modes within the hold-buffer budgets. The measured results are kept with the
runs.
