Design review
=============

The architecture was reviewed against the customer's requirements before any
design work, by reading only. Concrete cases were worked through it step by
step: area and pin counts against the floorplan, timing budgets across the
level boundary and the corners, the clock and power plans, and the design's
own hazards. Only faults that could be shown with a failing case were
reported. Later changes to the architecture were reviewed on the same
terms, which gave R15 to R19. Each fix below is part of the Specification
and the Interface.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - finding
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A match continuation read the history at an address chosen by a
       compare, which reaches a registered macro input one cycle late. Input
       A B C D against history A B X, C D would stall two cycles at each
       match end or lose the match on C D.
     - high
     - Every word reads its own four candidates, and a match continues when
       a candidate equals a live position plus one. No SRAM sits inside the
       match loop.
     - +test=matches (token stream equal to the reference model),
       +test=workload (drain figure)
   * - R2
     - With one register stage a column, starting each lane on the previous
       lane's last word took about 257 cycles per snapshot, and a west-first
       order lost 11 cycles of fill, against the 208-cycle drain.
     - medium
     - Fixed timetable, east column first, each lane started
       25 + L(N) - L(M) cycles after the previous one. The start and end
       events of the drain figure are defined.
     - +test=workload, sign-off goals (drain at most 208 cycles)
   * - R3
     - With strobes every 150 ns against a 245 ns drain, the lanes whose
       chains freed first took event k+2 while the others dropped it, and
       every later snapshot mixed events under valid CRCs. A lane held in
       reset stalled every snapshot.
     - high
     - Capture and overrun counts in each lane's CRC word, chains loaded
       together at the snapshot boundary, a flag for disagreeing lanes and a
       sweep timeout after which missing lanes are absent.
     - +test=lanes (strobes faster than the drain, one lane never strobed),
       +test=lane_reset
   * - R4
     - The output segment of the pass-through bus was counted with the full
       350 ps insertion and appeared to miss its 500 ps budget.
     - none
     - No change. Port budgets count from the mean clock arrival at the
       registers, and the segment needs about 134 ps of its 470 ps.
     - sign-off sdc and slack on ``xbar_out``
   * - R5
     - A lane counter read as four bytes could tear (0x0FF incrementing to
       0x100 between bytes reads as 0x1FF), and a 64-bit watchpoint value
       written in two halves was compared half updated.
     - medium
     - A read of byte 0 copies the register into a holding register for
       bytes 1 to 3. Watchpoint settings are staged and applied together
       only while the watchpoint is disabled.
     - +test=apb (counter read while it increments), +test=watchpoints
       (settings written while enabled)
   * - R6
     - After a ``swp_clk`` reset the bucket table kept old positions, so the
       first words could match data that the receiver never saw. At power-up
       the bucket rows were unknown and reached ``axis_tvalid``. Candidates
       at the window's far edge were read while being overwritten.
     - high
     - A valid bit per bucket entry, a 128-cycle clear before any lane is
       started, a distance window clear of the addresses being written, a
       header flag after a reset, and a cut snapshot without ``tlast``.
     - +test=swp_reset (mid-traffic, access in the first cycle after),
       four-state simulation, +test=matches (distances 505 to 511)
   * - R7
     - After a lane reset, select, value and mask were zero with no enable,
       so ``wp_hit`` rose whenever tap word 0 was zero.
     - medium
     - An enable bit per watchpoint, reset to 0, gates the hit register.
     - +test=watchpoints (lane reset, then a zero tap, no hit)
   * - R8
     - A lane reset during the transfer cleared the shadow while the
       ``swp_clk`` side still saw it full, so the chain could load zeros or a
       mix under a valid CRC.
     - medium
     - Shadow and chain data flops have no reset, so a racing load takes one
       whole capture, identified by its counts.
     - +test=lane_reset (reset at the transfer)
   * - R9
     - The first floorplan (450 x 158 um, 4 um lane channels, 24 um spine,
       117 um compressor block) left 28,220 um\ :sup:`2` of top area for about
       11,300 um\ :sup:`2` of cells and macros, 40% against 52%.
     - high
     - Lanes abut, the spine is set from its track count, the compressor
       block is about 100 um wide with 6 um pin channels, and loose
       compressor logic moves into the spine, for about 50%. Turning the
       capture buffers was not taken because their M4 pins would run against
       the layer's direction. A remaining shortfall stays listed with its
       cause.
     - floorplan check (utilization at the first placement)
   * - R10
     - With the shadow clock at 350 ps and the tap changing at 300 ps, every
       tap bit needed delay cells worth 5 to 8% of the lane's cells, before
       the scan-shift hold buffers. Clocking only the shadows early broke
       the port-register window against the watchpoint registers.
     - medium
     - The whole ``lane_clk`` tree is built to about 250 ps at SS, with
       350 ps as a ceiling, and hold buffers are budgeted by source.
     - hold-buffer share (lane), skew and insertion report, sign-off slack
       (hold at SS on the tap paths)
   * - R11
     - A macro clock 60 ps early at SS is only about 32 ps early at FF, while
       the 50 ps macro hold does not shrink. About 3,150 macro inputs at one
       or two delay cells each would take 6 to 13% of the top's cells.
     - medium
     - Registers that drive macros sit on a clock branch at least 50 ps
       later than the macro clock pins at SS, and the rest is counted in the
       top's hold-buffer budget.
     - sign-off slack (hold at FF on macro inputs), hold-buffer share (top)
   * - R12
     - The 1R1W model charges 1.345 pJ on each clock edge, 4.6 mW a macro
       with free-running clocks, on top of the power counted per macro.
     - medium
     - The wrappers gate each bank's clocks, the macro power is set to the
       required 1.5 and 3 mW, and power and drop are marked as estimates.
     - sign-off power and ir on the workload run
   * - R13
     - In shift mode the 1,536 shadow-to-chain paths of each lane become
       paths within ``scan_clk`` between trees about 300 ps apart, and the
       scan flops keep a hold check on the unselected D pin.
     - medium
     - The shift constraints keep the crossings' ``set_max_delay`` and
       ``set_false_path -hold``.
     - sign-off slack in shift mode, scan shift simulation
   * - R14
     - Counting the tap budget from the mean clock arrival would remove the
       hold risk of R10.
     - none
     - No change. The tap is valid 600 ps after ``lane_clk`` at the pin, so
       tap and strobe are timed against the pin and R10 stands.
     - sign-off sdc and slack on ``tap_*`` and ``strobe_*``
   * - R15
     - Lane 0 takes strobe 11 and drops 12 while lane 1 drops 11 and takes
       12. Both report 11 accepted captures, so the snapshot mixes two
       strobes without a flag.
     - high
     - Each tag holds the capture and overrun counts, whose sum is the
       strobe number. The sweeper compares the strobe numbers of the
       delivered lanes and flags a disagreement in a closing word, because
       the counts arrive in each lane's last word.
     - +test=lanes (strobes faster than the drain), +test=lane_reset
   * - R16
     - The lane's 250 ps tree launches ``wp_hit`` before the cluster's
       350 ps tree samples it, so a hit can arrive a cycle early. Counted
       from the lane's mean arrival with a minimum output delay of zero,
       sign-off does not see it.
     - medium
     - A hold requirement on ``wp_hit`` against the cluster's latest clock
       arrival (350 ps plus 80 ps skew, scaled by corner), met by hold
       buffers on the hit outputs. The 665 ps setup budget stays.
     - sign-off slack (output hold at the fast corner)
   * - R17
     - A history write leads its candidate reads by 3 cycles, so a
       candidate at distance 509 is read in the cycle that writes its
       address. A behavioural RAM returns the old word but silicon may not,
       and a false match corrupts decoded data.
     - high
     - Candidates are used only at distances 1 to 508 (511 less the write
       lead).
     - +test=matches (distances 505 to 511), SRAM wrapper assertion that
       read and write addresses differ, in every run
   * - R18
     - The lane link had no command for the common chain load. One enabled
       lane held in reset could block every load, or lanes loading on their
       own would re-arm about 175 cycles apart.
     - high
     - An ``rb_load`` command from the sweeper, with ``rb_ready`` meaning a
       full shadow. The timeout runs from the first ready lane, and the load
       goes to the ready enabled lanes when all are ready or the timeout
       expires, with a buffer free.
     - +test=lanes, +test=lane_reset
   * - R19
     - A strobe just after a short lane reset could reload the shadow while
       a load decided on the old state copied it, giving a mixed capture
       with a correct CRC.
     - medium
     - After a lane reset the lane stays disarmed until the ``swp_clk`` side
       has seen the flush request, cancelled or finished any load, dropped
       ``taken`` and acknowledged through a synchronizer.
     - +test=lane_reset (reset at the transfer, strobe in the first cycle
       after the reset ends)
