Interface
=========

This document specifies what is seen at the ports and registers of
Epidote-SCE (``sce_top``) and of its lane partition (``sce_lane``), fully
enough to verify the design from it. ``W`` is the sizing parameter
``WATCHPOINTS`` (6, accepted range 3 to 6) and ``N`` is a lane number, 0 to 7.
All clocks are asynchronous to each other. Every reset is active low,
asserted asynchronously and released through a reset synchronizer, so a
domain leaves reset on the second or third rising edge of its clock after the
reset port rises.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``lane_clk_N``
     - in
     - 1
     -
     - lane N clock, 800 MHz
   * - ``lane_rst_n_N``
     - in
     - 1
     - async
     - lane N reset
   * - ``tap_N``
     - in
     - 1536
     - ``lane_clk_N``
     - user-state tap of cluster N
   * - ``strobe_N``
     - in
     - 1
     - ``lane_clk_N``
     - capture strobe, one capture request per cycle high
   * - ``wp_hit_N``
     - out
     - W
     - ``lane_clk_N``
     - watchpoint hits, bit w for watchpoint w
   * - ``swp_clk``, ``swp_rst_n``
     - in
     - 1
     -
     - sweep clock (850 MHz) and its reset
   * - ``axis_tdata``
     - out
     - 128
     - ``swp_clk``
     - capture stream data
   * - ``axis_tvalid``, ``axis_tlast``
     - out
     - 1
     - ``swp_clk``
     - AXI4-Stream valid and end of snapshot
   * - ``axis_tready``
     - in
     - 1
     - ``swp_clk``
     - AXI4-Stream ready
   * - ``apb_clk``, ``apb_rst_n``
     - in
     - 1
     -
     - configuration clock (100 MHz) and its reset
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``apb_clk``
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_clk``
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_clk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_clk``
     - read data, valid with ``apb_pready``
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - ``apb_clk``
     - transfer done, and error response
   * - ``xbar_clk``, ``xbar_rst_n``
     - in
     - 1
     -
     - inter-cluster bus clock (1 GHz) and its reset
   * - ``xbar_in``
     - in
     - 256
     - ``xbar_clk``
     - pass-through bus, west edge
   * - ``xbar_out``
     - out
     - 256
     - ``xbar_clk``
     - pass-through bus, east edge, two cycles after ``xbar_in``
   * - ``scan_clk``
     - in
     - 1
     -
     - test clock, shift mode only
   * - ``scan_mode``, ``scan_en``
     - in
     - 1
     - static
     - test mode select and shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20
     - ``scan_clk``
     - scan chains (see Scan)

Lane ports
----------

The lane has the cluster ports without the ``_N`` suffix on its long edge,
and these ports on its spine edge:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``swp_clk``, ``swp_rst_n``
     - in
     - 1
     -
     - sweep clock and reset from the top
   * - ``scan_clk``, ``scan_mode``, ``scan_en``
     - in
     - 1
     -
     - test clock and controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - ``scan_clk``
     - chain 0 in the lane_clk domain, chain 1 in the swp_clk domain
   * - ``rb_load``
     - in
     - 1
     - ``swp_clk``
     - load the readback chain from the shadow (one-cycle pulse)
   * - ``rb_start``
     - in
     - 1
     - ``swp_clk``
     - start shifting the chain out (one-cycle pulse)
   * - ``rb_ready``
     - out
     - 1
     - ``swp_clk``
     - the shadow holds a capture that the chain can load
   * - ``rb_valid``, ``rb_last``
     - out
     - 1
     - ``swp_clk``
     - readback word valid, and CRC word
   * - ``rb_data``
     - out
     - 64
     - ``swp_clk``
     - readback word
   * - ``cfg_req``
     - in
     - 1
     - async
     - configuration request (four-phase)
   * - ``cfg_write``
     - in
     - 1
     - async, held
     - write (1) or read (0)
   * - ``cfg_addr``
     - in
     - 8
     - async, held
     - register offset in bits 7:2, byte of a read in bits 1:0
   * - ``cfg_wdata``
     - in
     - 32
     - async, held
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - ``lane_clk``
     - configuration acknowledge (four-phase)
   * - ``cfg_rdata``
     - out
     - 8
     - ``lane_clk``, held
     - read byte, stable while ``cfg_ack`` is high

Every lane output except ``scan_out`` is driven by a register.

Capture
-------

``strobe`` is registered once. A strobe is a cycle in which ``strobe`` is
high. If the lane is armed when the registered strobe is high, the shadow
register loads ``tap`` at the next rising edge of ``lane_clk``, so the
captured state is the tap value in the cycle after the strobe. The lane is
then full and disarmed. If the lane is not armed, the strobe is dropped and
counted as an overrun. Strobes during a lane reset are ignored.

Each lane keeps two 32-bit counters in lane_clk, cleared by the lane reset:
accepted captures and overruns. When a capture is accepted, the capture count
after the increment and the overrun count at that time are stored with the
shadow as its tag. The strobe number of a capture is the sum of the two, which
is the number of strobes that the lane has seen since its reset, this one
included.

Transfer and readback
---------------------

The shadow is handed to the swp_clk side of the lane over a four-phase
handshake. ``rb_ready`` is high while the swp_clk side sees a full shadow
(through a synchronizer) and no reset flush is in progress. On ``rb_load``,
a lane with ``rb_ready`` high loads its readback chain with the shadow and
tag in that cycle and raises ``taken``. A lane with ``rb_ready`` low ignores
``rb_load`` and keeps whatever its chain held, marked as not loaded. When
``taken`` reaches lane_clk the lane drops ``full``; when ``taken`` has fallen
again the lane is armed. The shadow does not change between the strobe that
filled it and the return of ``taken``, so every load takes one whole capture.

``rb_start`` starts the chain. If ``rb_start`` is sampled high at rising edge
k of ``swp_clk``, the lane presents word 0 from edge k+1 and word j from edge
k+1+j, with ``rb_valid`` high for the 25 cycles after edges k+1 to k+25 and
``rb_last`` high with word 24. A chain that is not loaded answers
``rb_start`` with ``rb_valid`` low throughout. ``rb_start`` is never given
again to a lane within 25 cycles. A chain holds its capture until the next
``rb_load`` that finds the lane ready, so a lane that was started before can
be loaded again.

.. list-table:: Readback words of one lane
   :header-rows: 1

   * - word
     - bits
     - content
   * - j = 0 to 23
     - 63:0
     - ``tap[64j+63:64j]`` of the capture
   * - 24
     - 31:0
     - CRC-32 of words 0 to 23
   * - 24
     - 47:32
     - bits 15:0 of the capture count in the tag
   * - 24
     - 63:48
     - bits 15:0 of the overrun count in the tag

The CRC is the common CRC-32 (polynomial 0x04C11DB7, reflected, initial value
0xFFFFFFFF, final inversion) of the 192 bytes of words 0 to 23, each word
taken least significant byte first, word 0 first. It therefore equals the
CRC-32 of the snapshot bits as a little-endian byte string.

Reset flush
-----------

A lane reset clears ``full`` and sets a flush request to the swp_clk side.
The lane stays disarmed until the swp_clk side has seen the request, has
cancelled or finished any load, has dropped ``taken`` and has acknowledged,
and the acknowledge has fallen again through the synchronizers. While the
swp_clk side sees the flush request, ``rb_ready`` is low and ``rb_load`` is
ignored. A load that the swp_clk side performs before it sees the request
takes the old capture, which the reset does not change because shadow and
chain data have no reset. A lane that is reset while ``swp_clk`` is in reset
stays disarmed until the swp_clk side leaves reset and acknowledges.

Configuration link
------------------

The link is a four-phase handshake from the top's APB block (apb_clk) to the
lane's registers (lane_clk). The requester sets ``cfg_write``, ``cfg_addr``
and ``cfg_wdata`` and then raises ``cfg_req``, and holds them until it has
seen ``cfg_ack`` high. The lane performs the access once per rising
``cfg_req``, drives ``cfg_rdata`` and raises ``cfg_ack``, holds
``cfg_rdata`` until ``cfg_req`` falls, and then drops ``cfg_ack``. A write is
one transfer with ``cfg_addr[1:0]`` = 0. A read is four transfers of bytes 0
to 3 in that order. Reading byte 0 copies the whole 32-bit register into the
lane's holding register and returns its byte 0. Bytes 1 to 3 are returned
from the holding register, so a register that changes between the transfers
is never torn. The holding register is cleared by the lane reset. The lane
drops ``cfg_ack`` and ignores ``cfg_req`` while it is in reset.

Snapshot stream
---------------

The sweeper starts a snapshot when the bucket table is cleared, a capture
buffer is free, the lanes of the previous snapshot have shifted out, at least
one enabled lane is ready, and either every enabled lane is ready or the sweep
timeout has expired. The timeout counts ``swp_clk`` cycles from the first
cycle in which an enabled lane is ready and every other start condition
holds. The count restarts from zero when a snapshot starts or when no enabled
lane is ready, so a ``LANE_ENABLE`` write that leaves an enabled lane ready
does not restart it. In the start cycle the sweeper sends ``rb_load`` to
every enabled lane that it sees ready; these are the snapshot's loaded lanes.
Lanes that are disabled, in reset or not ready are absent.

The snapshot is a sequence of 64-bit words: the header, 25 words of each
loaded lane that delivers its chain, and the closing word. Lanes are drained
east column first, in the order 3, 7, 2, 6, 1, 5, 0, 4, with absent lanes
skipped. Each lane is started so that its words follow those of the previous
lane with no gap. The last word enters the compressor at most 208 swp_clk
cycles after the start cycle. The design measures this interval for every
snapshot and keeps the largest in ``DRAIN_MAX``.

.. list-table:: Header word
   :header-rows: 1

   * - bits
     - content
   * - 7:0
     - loaded lanes, bit N for lane N
   * - 8
     - first snapshot since the swp_clk reset
   * - 15:9
     - zero
   * - 31:16
     - snapshot number since the swp_clk reset, from 0
   * - 63:32
     - zero

.. list-table:: Closing word
   :header-rows: 1

   * - bits
     - content
   * - 7:0
     - delivered lanes: loaded lanes whose 25 words arrived
   * - 8
     - strobe numbers disagree: two delivered lanes whose tags give different strobe numbers (16 bits)
   * - 15:9
     - zero
   * - 31:16
     - strobe number of the first delivered lane in drain order, zero if none
   * - 63:32
     - zero

Compressor
----------

Every word of the snapshot stream gets a position p, a 10-bit count that
starts at 0 after the swp_clk reset and wraps. The compressor keeps a bucket
table of 512 buckets, each with four entries (a position and a valid bit),
most recent first. The hash of a word is the XOR of its bits 8:0, 17:9,
26:18, 35:27, 44:36, 53:45, 62:54 and bit 63 (as a 9-bit value). The word's
candidates are the four entries of its bucket as they stand after all earlier
words; the word's position is then inserted in front and the oldest entry is
dropped. The distance of candidate i is d_i = (p - c_i) mod 1024, and the
candidate is usable only if it is valid and 1 <= d_i <= 508. The history
write of a word leads its candidate reads by 3 cycles, and 508 = 511 - 3 keeps
every candidate read away from the address written in the same cycle. A
usable candidate is equal when the word at distance d_i equals the word.

A match is a set of live chains with a start word. With no match open, the
equal candidates of a word start one chain each, and the word is the start.
With a match open, candidate i continues a chain when it is equal and
c_i = r + 1 (mod 1024) for the live position r of a chain. The continued
candidates become the live chains. When no chain continues, the match ends
at the previous word, and the current word is then treated as having no
match open. A match also ends after its 255th word, and at the last word of
the snapshot. An ended match of two or more words gives a match token with
the distance of its live chain of smallest distance. A match of one word,
and a word that starts no chain, give a literal token. Tokens are emitted in
word order, and each snapshot ends with the end token. The bucket table and
history are kept across snapshots, so a match may reach into an earlier
snapshot. After a swp_clk reset all bucket entries are cleared in 128
cycles, and no snapshot starts before that.

.. list-table:: Tokens
   :header-rows: 1

   * - token
     - width
     - bit 0
     - upper bits
   * - literal
     - 65
     - 0
     - bits 64:1 the word
   * - match
     - 18
     - 1
     - bits 9:1 the distance (1 to 508), bits 17:10 the length (2 to 255)
   * - end
     - 18
     - 1
     - bits 17:1 zero

Line packing and AXI4-Stream
----------------------------

Tokens are packed into 128-bit lines least significant bit first: the next
token starts at the lowest free bit, and a token that does not fit continues
at bit 0 of the next line. The line that holds the end token is filled with
zeros above it and is sent with ``axis_tlast``. A snapshot needs at most
103 lines and fits in one 256-line capture buffer. One buffer is filled while
the other drains. ``axis_tvalid``, once high, stays high with the same data
until ``axis_tready`` is sampled high. Backpressure stops the sweeper between
snapshots only, when neither buffer is free. A swp_clk reset cuts the stream
without ``axis_tlast``, empties both buffers and holds ``axis_tvalid`` low
until the reset ends.

Registers
---------

Addresses are byte addresses on ``apb_paddr``. Region 0x000 to 0x0FF holds
the engine's registers and region 0x100 x (N+1) to 0x100 x (N+1) + 0xFF holds
lane N's. Addresses from 0x900 up, and offsets that no table lists, are
undefined. Writes to a read-only register are ignored and complete without
error. A field wider than its register's bits reads as zero above it.

.. list-table:: Engine registers
   :header-rows: 1

   * - offset
     - name
     - access
     - domain
     - reset
     - content
   * - 0x000
     - ``ID``
     - RO
     - apb_clk
     - 0x5CE0_0800 + W
     - bits 7:0 W, bits 15:8 lanes (8), bits 31:16 0x5CE0
   * - 0x004
     - ``LANE_ENABLE``
     - RW
     - swp_clk
     - 0x00
     - bits 7:0, lanes taken into snapshots
   * - 0x008
     - ``SWEEP_TIMEOUT``
     - RW
     - swp_clk
     - 0x1000
     - bits 15:0, swp_clk cycles; 0 waits for every enabled lane
   * - 0x00C
     - ``STATUS``
     - RO
     - swp_clk
     - 0
     - bit 0 bucket table cleared, bits 2:1 buffer 1 and 0 holding a snapshot, bits 15:8 lanes ready
   * - 0x010
     - ``SNAPSHOT_COUNT``
     - RO
     - swp_clk
     - 0
     - snapshots started since the swp_clk reset
   * - 0x014
     - ``DRAIN_MAX``
     - RO
     - swp_clk
     - 0
     - bits 8:0, the longest interval from start cycle to last word, in cycles

.. list-table:: Lane registers (offset within the lane's region)
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - content
   * - 0x00
     - ``LANE_STATUS``
     - RO
     - 0
     - bit 0 armed, bit 1 full, bit 2 flush in progress
   * - 0x04
     - ``CAPTURE_COUNT``
     - RO
     - 0
     - accepted captures since the lane reset
   * - 0x08
     - ``OVERRUN_COUNT``
     - RO
     - 0
     - dropped strobes since the lane reset
   * - 0x0C
     - ``WP_ENABLE``
     - RW
     - 0
     - bit w enables watchpoint w
   * - 0x20 + 0x20 w
     - ``WP_SELECT``
     - RW
     - 0
     - bits 4:0, tap word 0 to 23 (24 to 31 select word 0)
   * - 0x24 + 0x20 w
     - ``WP_VALUE_LO``, ``WP_VALUE_HI`` at +4
     - RW
     - 0
     - compare value, bits 31:0 and 63:32
   * - 0x2C + 0x20 w
     - ``WP_MASK_LO``, ``WP_MASK_HI`` at +4
     - RW
     - 0
     - compare mask (1 = compared), bits 31:0 and 63:32

Watchpoints
-----------

Each watchpoint has staged settings, which APB writes and reads, and active
settings, which the compare uses. While a watchpoint is disabled its active
settings copy the staged ones in every cycle; while it is enabled they hold.
A write to a watchpoint's settings while it is enabled therefore changes
nothing until the watchpoint has been disabled for at least one cycle and
enabled again. The selected tap word is registered, compared under the mask
and the result registered as the hit, gated by the enable bit, so ``wp_hit[w]``
is high two cycles after the tap value matched and the enable was set. A
lane reset clears all settings and enables, so no hit is raised after a
reset.

APB behaviour
-------------

Every transfer has at least one wait state. An engine register access is
carried over a four-phase handshake to swp_clk, a lane access over the lane's
configuration link. An access completes with ``apb_pslverr`` when its address
is undefined, or when the domain that holds the register is in reset at the
start of the access or enters reset more than three ``apb_clk`` cycles before
the rising edge at which ``apb_pready`` rises. The completion is registered
behind the reset observer, so a reset within those last three cycles may or
may not end the access with an error (order free). An access that completes
normally then returns, for a read, the value from before the reset. Read data
of an access with an error is zero.

The APB block sees a domain in reset from the reset port through a
synchronizer of its own that asserts asynchronously, so even a one-cycle reset
pulse is seen. The synchronizer releases up to three ``apb_clk`` cycles after
the reset port rises, and an access whose setup phase lies in those cycles may
still be refused with ``apb_pslverr``. A refused access has no effect. A write
cut by a reset may or may not have taken effect. A write cut by a reset of its
own domain leaves the written value or the reset value, because the reset
clears what landed before it. An APB reset ends the handshakes in flight, and
a write in flight may or may not take effect. A transfer whose setup phase
begins on or after the third rising edge of ``apb_clk`` after ``apb_rst_n``
rises completes normally.

Where requests meet
-------------------

The tables below give the outcome wherever two requests can meet on one
register, buffer or handshake. Where the order is free, every listed outcome
is legal and the bench accepts each of them. The edges of a lane reset are
counted on ``lane_clk`` from the rise of ``lane_rst_n``, so edge 1 is the first
rising edge after it.

.. list-table:: Capture and transfer
   :header-rows: 1

   * - case
     - outcome
   * - strobe while the shadow is full, in transfer, or waiting for ``taken`` to fall
     - dropped, overrun count incremented, shadow unchanged
   * - strobe in the cycle in which the lane is armed again
     - captured or dropped as an overrun (order free). Captures and overruns
       always add up to the strobes seen since the lane reset
   * - ``rb_load`` meeting a strobe
     - the chain loads the capture that filled the shadow, whole and with its
       own tag. The strobe is an overrun, and the first strobe after the lane
       is armed again is captured while the chain shifts out
   * - ``rb_load`` to a lane that is no longer ready
     - ignored. The lane is loaded but not delivered, and the closing word
       shows it
   * - strobe while the lane is in reset
     - ignored, not counted
   * - strobe sampled at edge 1 or 2 after a lane reset
     - ignored, not counted
   * - strobe sampled at edge 3
     - ignored, or dropped as an overrun (order free), because the lane leaves
       reset on edge 2 or 3
   * - strobe sampled from edge 4 until the lane is armed
     - dropped as an overrun, because the lane arms only after the flush
   * - lane reset between capture and load, or at the load
     - the load takes the old whole capture, or the lane is absent or
       undelivered, never a mix
   * - lane reset after its chain was loaded
     - the chain is in swp_clk and keeps its capture, so the snapshot delivers
       it whole with its old tag. The lane's counts restart from zero
   * - lane reset while swp_clk is in reset
     - the lane stays disarmed, with its flush in progress, until the swp_clk
       side leaves reset and acknowledges

.. list-table:: Sweeper and stream
   :header-rows: 1

   * - case
     - outcome
   * - ``LANE_ENABLE`` write landing at a snapshot start
     - the loaded lanes follow either the value before or the value after the
       write, never a mix of both. With ``SWEEP_TIMEOUT`` = 0 they equal that
       value. A snapshot in flight keeps its loaded lanes and delivers them
   * - ``SWEEP_TIMEOUT`` write while the timeout counts
     - the new value is compared from the cycle in which the write lands with
       the cycles already counted, and the count is not restarted. A nonzero
       value at or below the count lets the snapshot start at once, a larger
       one ends the wait when the count reaches it, and 0 waits for every
       enabled lane
   * - sweep timeout expiring in the cycle in which another enabled lane
       becomes ready
     - that lane is loaded in this snapshot or left ready for the next one
       (order free). Its capture is delivered once and whole
   * - ``axis_tready`` low
     - the stream waits. The sweeper starts no snapshot without a free buffer,
       and lanes keep their chains and count later strobes as overruns
   * - ``axis_tready`` low while the line with ``axis_tlast`` waits at a
       buffer switch
     - the line holds until it is accepted, and its buffer is free from the
       next cycle. The next snapshot's lines follow it and never interleave
       with it. ``SNAPSHOT_COUNT`` never exceeds the finished snapshots by
       more than two
   * - swp_clk reset in mid-snapshot
     - snapshot cut without ``axis_tlast``, buffers emptied, bucket table
       cleared, next header flags the reset
   * - two words with one hash in consecutive cycles
     - the later word sees the earlier one's insertion (bypass)
   * - candidate at distance 509 to 511
     - not used, never read in the cycle that writes its address

.. list-table:: Registers and watchpoints
   :header-rows: 1

   * - case
     - outcome
   * - APB access to a domain in reset
     - ``apb_pslverr``, and a write has no effect
   * - domain reset falling during an access
     - ``apb_pslverr`` if the reset falls more than three ``apb_clk``
       cycles before the edge that raises ``apb_pready``; within those
       cycles either outcome, a read then returning the value from before
       the reset (APB behaviour)
   * - lane reset of one ``lane_clk`` cycle during a lane write
     - ``apb_pslverr``, or either outcome if the pulse falls within the last
       three ``apb_clk`` cycles (APB behaviour). The register holds the
       written value or its reset value, never the value from before the
       write
   * - access whose setup phase lies in the first three ``apb_clk`` cycles
       after a domain's reset port rises
     - completes normally, or ends with ``apb_pslverr`` and no effect (order
       free). A completed read returns the values after the reset
   * - byte reads of a register that changes between them, in a lane or the
       engine
     - the value at the byte 0 transfer, never torn
   * - write to a read-only register while it changes
     - ignored, completes without error
   * - watchpoint settings written while it is enabled, landing in a cycle of
       a hit
     - the compare keeps its active settings in that cycle and every later
       one, until the watchpoint has been disabled and enabled again
   * - ``WP_ENABLE`` write landing while the tap matches
     - ``wp_hit`` follows the enables from before the write until two cycles
       after it lands and the new ones from then on, switching once for all W
       bits. A watchpoint enabled by the write compares with the staged
       settings of that moment
   * - apb_clk reset in mid-access
     - the access ends, and a write may or may not have taken effect
   * - xbar_clk reset
     - both pipeline stages clear, so ``xbar_out`` is zero until two cycles
       after the domain leaves reset

Scan
----

In shift mode (``scan_mode`` = 1, ``scan_en`` = 1) every domain runs on
``scan_clk``. ``scan_in[2N]`` and ``scan_out[2N]`` are lane N's lane_clk
chain, ``scan_in[2N+1]`` and ``scan_out[2N+1]`` its swp_clk chain, and bits
16 to 19 are the engine's chains (two in swp_clk, then xbar_clk and apb_clk).
In the RTL every ``scan_out`` bit is driven low, and the chains are connected
to them when they are stitched.
``scan_mode`` and ``scan_en`` change only while every functional domain is in
reset.
