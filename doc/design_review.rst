Design review
=============

The architecture was reviewed against the customer's requirements before any
design work, by reading only. Concrete cases were worked through it step by
step: area and pin counts against the floorplan, timing budgets across the
level boundary and the corners, the clock and power plans, and the design's
own hazards. Only faults that could be shown with a failing case were
reported. Later changes to the architecture were reviewed on the same
terms, which gave R15 to R19. R20 to R24 were found by reading the reports
of the first full pass through layout and sign-off (lane R3, top R5), and
R25 to R29 by a review of the second top floorplan before it was built.
R34 to R36 were found by reading the reports of top R11's sign-off and of
the runs that followed, R37 by reading top R16's clock tree log against
its flat timing, R38 by reading the hold repair of top R18 and R19, and
R39 by reading top R20's router markers against the way that each
register-file pin is reached, R40 by reading top R21's router markers
against the cells in the register files' pin channels, R41 by reading
top R24's last router markers, and R42 by reading the repair logs of
top R26, R27 and R27b. R43 was found by simulating sustained strobes on
one phase, and R44 by simulating the link with the wire delays that the
constraints allow.
Each fix below is part of the Specification and the Interface, or of the
constraints and layout scripts where it names them.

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
   * - R20
     - The hold false path from the lane's shadow registers applied in
       shift mode too, where each shadow register shifts into the next
       flop's SI, so the hold of 1,568 scan paths was never checked. On lane
       R3 with the path narrowed, ``u_capture.g_shadow[1].word[30]/SI``
       misses hold by 0.65 ps at SS and 1.39 ps at FF. The top's exceptions
       from the sweeper's answer registers and from the APB requester did the
       same, and the answer exception also covered the sweeper target's own
       swp_clk paths.
     - high
     - Every cell-list exception ends at the D inputs of the registers that
       its reason covers (the chain's registers in the lane, the requester's
       synchronizer and collected read data and the sweeper target at the
       top). Scan paths are timed as usual in both modes.
     - lane sign-off slack in both modes (lane R5), top sign-off slack
   * - R21
     - The top's ``lane_rst_n_N`` also feeds the APB block's reset observer
       in the spine, but the lane pin lay on M5 under the lane's M1 to M6
       obstruction at the die edge, so the wire had no legal way up to M7
       (one track of overflow at each such port, shorts at lanes 0 to 3 in
       top R5).
     - high
     - The lane pin stays on M5 with no other M5 pin on the next track,
       reaches 1 um into the lane, and has an M6 window of 3.0 x 1.2 um kept
       free above it. The lane's abstract has that window and the pin's
       track cut out of its cover, so the top climbs V5, M6 and V6 to M7.
     - top global route without overflow, top lvs
   * - R22
     - ``wp_hit`` met setup by 8.9 ps (flat, SS) and by 0.2 ps in the lane
       alone, although a single register drives it. The hit register stood
       about 40 um from its pin (8.2 fF of wire, 128 ps slew), and hold
       repair had added five buffers, 162 ps more than SS needs. The flow read
       its constraints before the stage's parasitics were set, so the mean
       arrival in the hold budget came from a layout without wires.
     - medium
     - The hit registers are placed at their pins before detailed
       placement, and every stage reads its constraints again once its
       parasitics are set.
     - lane sign-off slack (lane R5)
   * - R23
     - In shift mode the lanes' ``scan_clk`` pins hung on a chain of repair
       buffers (lane 5 at 286 ps, lane 3 at 637 ps), because scan_clk is no
       clock in functional mode and repair buffered it as data. Flat shift
       hold missed by 305 ps at SS (8,766 endpoints).
     - high
     - The net is kept from repair, and the clock tree stage builds a
       balanced branch to the eight pins (a root, a middle, two pair and four
       column buffers) against the top's registers less the lane's own
       insertion, with delay buffers at the root where it comes early.
     - flat timing, shift mode, SS, TT and FF
   * - R24
     - The top's hold buffers took 12.9% of its cell area against 10%.
     - medium
     - Reported by endpoint group (``scripts/hold_groups.tcl``). With the
       scan_clk branch, the SRAM clock lead and the new floorplan, repair
       adds 1,672 cells, 4.25% of the cell area on F2g: xbar ports 1.59%,
       APB ports 1.31%, SRAM inputs 0.52%, scan 0.48%.
     - top hold-buffer share from the final database (not yet routed)
   * - R25
     - Moving the core M5 stripes to clear the west edge would have left
       both pair channels without a stripe: pdngen drops a stripe inside
       the 1.08 um macro halo, and the rows there would have had no supply.
     - high
     - Channel widths and the stripe offset are set together: first
       channel 5.04 um, pair channels 5.184 um, east channel 5.128 um, and
       stripes every 5.4 um from 4.6 um land at 377.2, 398.8, 420.4 and
       452.8 um, at least 1.5 um from any macro pin.
     - top grid check, top ir
   * - R26
     - Snapping register files to the M5 grid would have left 8 nm gaps
       between back-to-back pairs, which the floorplan check rejects, and
       an on-pin V4 is illegal anyway because its M4 pad comes within 0.065
       um of the macro's M4 obstruction.
     - high
     - Pairs abut exactly, pins are reached on M4 from the channel, and
       only the y grid (0.048 um) and the one-track lift of facing columns
       are kept.
     - floorplan check in CI
   * - R27
     - The outline has almost no margin: the die is 14 um2 under 77,000
       and the lane 14 um2 under 7,000, so one more spine row or lane step
       would break a goal.
     - medium
     - The spine height and the lane outline are frozen with the die. Any
       need for more spine tracks is met inside the spine.
     - die_area_um2 goals at both levels
   * - R28
     - A macro grid with one pitch for both masters keeps its stripes 1.5
       um from the pin edge in both orientations only for some pitches. The
       stock 2.7 um put a stripe 1.148 um from an MY register file's pins.
     - medium
     - Stripes at 1.5 um and then every 4 um: 1.5 and 5.5 um on a register
       file, and 1.5, 5.5, 9.5 and 13.5 um on a capture buffer.
     - top routing and drc
   * - R29
     - The cut in the lane's M5 cover was as wide as the pin, so the top's
       via pad would stand at no spacing from the wide cover, which needs
       0.072 um.
     - medium
     - The cut is the pin's width plus 0.072 um each side (0.168 um), and no
       other M5 pin stands on the next track.
     - top routing and drc
   * - R30
     - The lane's hold buffers took 8.71% of its cell area against under 8%
       (lane R6). Traced on the routed lane, the tap path into
       ``u_capture.g_shadow[1].word[50]`` met hold by 207 ps at SS in func
       mode and carried three hold buffers (160 ps at SS): they served only
       shift mode, where the tap inputs counted from the mean ``scan_clk``
       arrival with no minimum delay while the shadows clock behind their
       gates, and FF missed by about 40 ps without them. In shift mode
       ``scan_en`` = 1 deselects every D pin that a tap reaches.
     - medium
     - In shift mode ``tap`` and ``strobe`` are taken as asynchronous: their
       paths keep the 3500 ps shift budget as a ``set_max_delay``, and their
       hold is not checked, with the scan shift simulation as proof that
       every flop loads its scan input there. A hold false path alone on
       ports with an input delay was refused by the sign-off's port checks.
     - lane hold-buffer share from the final database (lane R7), lane
       sign-off slack and port checks in both modes
   * - R31
     - The sign-off's extraction of the top stopped with ODB-0420 (a port
       wholly inside an instance's pin) on every routed top, so no timing,
       clock, electrical, power or drop check of the top had run. Each
       cluster port lay on the die edge with exactly the shape of its lane
       pin. Where ``lane_rst_n`` also has a wire, to the APB block's reset
       observer, a wire inside both the port and the pin then stopped it
       with ODB-0390 (a short between two terminals).
     - high
     - The lane's abstract gives each pin on its tap edge, and the cover on
       M3 and M5, one database unit short of the edge, and the top's ports
       keep the pin's whole shape from the layout, so no port lies wholly
       inside a pin and no port reaches the cover. ``lane_rst_n``'s port
       covers only the pin's last 48 nm at the edge. A trial with ports one
       unit longer than the pin at its inner end put every port into the
       cover (12,421 router shorts on M3 and M5) and is not used.
     - top sign-off parasitics, routing and lvs
   * - R32
     - The top's hold repair padded every end under its 10 ps margin, also
       ends that met hold, at global route and again on the extracted
       routes: 8,391 cells for 48 ends, which took the hold-buffer share to
       16.1% against under 10% (trial on lane R7's views).
     - medium
     - The margin narrows stage by stage: 10 ps on placement estimates, 5 ps
       on routing estimates and 3 ps on the extracted routes, where an ECO
       stage also takes back every hold cell on an output port's path that
       every scene can spare.
     - top hold-buffer share from the final database, top sign-off slack
   * - R33
     - The regions that hold the two xbar register stages also kept every
       other cell out, so the repair buffers of the 512 wires into and out
       of the second stage piled up at its west edge (0.72 of the rows
       there), and global route overflowed on 56 gcells there (F2g).
     - medium
     - The regions hold the registers through global placement and are
       released before repair.
     - top global route
   * - R34
     - On top R11, six of the eight ``lane_rst_n`` lane pins hung behind a
       buffer that timing-driven global placement had put on the port's net
       before the flow kept the cluster nets from repair, while the port
       still lay on the pin. The layout then joined two nets at each of
       these pins, and sign-off's LVS reported them as shorts
       (``lane_rst_n_0`` to ``net12188`` and five more).
     - high
     - Every cluster port's net is kept from repair before global
       placement. ``lane_rst_n``'s branch to the APB block's reset observer
       gets a buffer of its own there, so the kept net holds only the port,
       the lane pin and that buffer. ``make check-cluster-nets`` reads the
       final netlist and fails where a cluster port's net holds anything
       else; on top R11 it finds the six.
     - check-cluster-nets on top R12, top sign-off lvs
   * - R35
     - The pin placer put the west and east ports before the power grid was
       built, so it could not see the grid's M6 stripes, which run out to
       both edges. On top R11, 14 ports on M6 lay over a stripe and shorted
       to the supply. That gave 46 router markers at the west edge, 9 at the
       east edge, and sign-off DRC's M6.S.1 and M6.AUX.3 there.
     - medium
     - The port placement leaves out a band around each place of the
       grid's M6 stripe pairs at both edges, from the grid's own figures,
       and the floorplan stops if any port on M6 comes within 0.1 um of a
       stripe once the grid is built. Placing the ports after the grid was
       tried first: the placer then assigned the east ports anew (I/O wire
       length 55,681 um against 113,529 um), and global route had 154 gcell
       edges short of tracks at the spine's east end.
     - top floorplan, routing and drc
   * - R36
     - With ``lane_rst_n``'s port on M5 over the last 48 nm of its lane pin,
       the router could land no via on it. At the north edge the nearest
       M6 track lies 72 nm in, so the wire came down at the next M5 track
       and jogged on M4 inside the lane's M4 cover, a short with the lane
       (``lane_clk_3`` to ``lane_rst_n_3`` in sign-off's LVS on top R11).
       At the south edge the via stack on the track 16 nm in put its pads
       outside the die. Top R12 and R13, with a 96 nm port at the north,
       kept all 20 markers.
     - high
     - The port is a 72 nm piece of M6 wire over the pin, inside the lane's
       M6 window, on the M6 track nearest the edge whose via pads stay
       48 nm inside the die, and the router drops one via from it onto the
       pin. A trial on top R13's global route with an M6 port reaching the
       edge broke M6's width table instead.
     - top routing and lvs (top R14)
   * - R37
     - In shift mode the lanes' registers clocked after the top's. The
       branch to the lanes' ``scan_clk`` pins runs the length of the spine
       and can only add delay: on top R16 the pins lay at 283.5 to 284.3 ps
       against their target of 219.1 ps at SS (flow's estimate after the
       tree), so the lanes' registers came at 563.8 ps and the top's at
       514.2 ps. The block's mean ``scan_clk`` arrival then lay 34.0 ps
       after the top's own at FF, against the 19.8 ps that the top's
       shift constraints allow for, and flat timing missed shift-mode hold
       at FF on 116 ends by up to 10.1 ps (115 ``axis_tdata``, one
       ``xbar_out``).
     - medium
     - The clock tree stage puts delay buffers on the test input of the
       top's three clock muxes, which carries ``scan_clk`` in shift mode
       alone, to the count that brings the top's registers nearest the
       lanes', and fails if they stay over 12 ps apart at SS. On top R17
       two buffers take the top's registers from 514.2 to 557.2 ps, against
       the lanes' 563.8 ps. The shift constraints keep their 18.5 to 19.8 ps
       allowance for the lag that is left.
     - flat timing on top R17 (shift mode met at SS, TT and FF, +7.6 ps at
       FF); top sign-off slack
   * - R38
     - The three top trees share ``scan_clk`` in shift mode, where the
       xbar registers share scan chains and port budgets with the swp_clk
       registers. Making the xbar_clk tree faster for its 350 ps budget
       (SLVT, 367.5 to 244.6 ps at SS) also clocked the xbar registers
       about 120 ps earlier in shift mode. Hold buffers on top R18 rose to
       6.7% of the cell area, and on top R19, with each mux's own delay
       chain aligned at SS, to 9.8%, since 14 RVT delay buffers and the
       trees part again at FF.
     - medium
     - After the swap the xbar mux takes ``scan_clk`` through delay buffers
       of its own worth the time that the tree gained (5 buffers for 122.9
       ps), ahead of the common chain of R37, so that shift mode is as
       with the RVT tree.
     - top R20 (xbar_clk 258.4 ps, hold buffers 4.42%, flat timing met in
       both modes at SS, TT and FF)
   * - R39
     - The router may reach a register-file pin with a V4 on the pin. The
       abstract puts the M4 pins 24 nm from the macro's own 96 nm M4
       supply stripes and 76 nm from its M4 obstruction, so the via's M4
       pad breaks their wide-metal spacing, and a minimum-area pad on it
       reaches into the stripes, which shorts the pin to the supply. On
       top R20, 1,420 of the 4,080 routed pins carried a via on the pin,
       817 of them with such a pad. 4,430 of the 5,811 router markers lay
       within 0.15 um of these pins, against 475 near the
       2,660 others.
     - high
     - Before detailed routing, each register file gets an M5 blockage over
       its pin column, from its pin edge to its M4 obstruction, so that
       the pins are reached on M4 from the channel only (design review
       R26). ``make check-pin-access`` fails a routed top with a via on a
       pin or a pad into the macro; it fails on top R20's database.
     - top R21 (no via on a pin, 399 router markers at sign-off, lvs 116
       shorts with none between the supplies, drc 74 markers)
   * - R40
     - The router's repair at global route buffers nets into or over
       hardened blocks and macros against what neighbouring wires might do
       to their edges, which no limit of the specification asks for. On
       top R21 it put 8,016 buffers into 7,519 nets, 7,110 of them such
       nets. The pair channels are the only rows between the register-file
       columns, so the buffers landed there among the macros' registers
       (the first pair channel's slew buffers rose from 22 to 1,012), and
       334 of the 399 router markers at sign-off lay in that channel.
     - high
     - Repairs buffer for the Liberty and SDC limits alone (a hook of the
       tool folder, called before the repair at global route). The cures had
       also buffered ``scan_en``'s nets, which the timer takes for constant
       under case analysis and repair leaves alone, so the ECO lifts that
       case analysis in every scene and repairs the limits on the extracted
       routes.
     - top R24 (no buffer from the repair at global route, 12 router
       markers after the ECO, 3 at sign-off, all at the capture buffers'
       seam; lvs and drc pass) and top R25 (the ECO's repair of
       ``scan_en``'s nets; sign-off's slew check passes)
   * - R41
     - The capture buffer's M4 obstruction covers the whole macro and its
       lowest pin lies 48 nm above its bottom edge. With the two buffers
       abutted in their column, the upper buffer's pin stands 48 nm from
       the lower buffer's obstruction, inside the 72 nm wide-metal
       spacing, so any wire on it breaks the rule (the 3 router markers of
       top R24 and R25).
     - medium
     - The lower buffer stands one M4 track (48 nm) lower, so that the
       pin lies 96 nm from the other buffer's obstruction.
     - top R26 (no router marker at sign-off, drc and lvs pass)
   * - R42
     - The top's hold-buffer share rested on a setup repair that no step
       asks for. On R26 that repair started with one endpoint inside its
       10 ps margin, down-sized 6,476 cells and so slowed the short paths
       before hold repair (5.10%). A new synthesis of a one-state RTL change
       met setup from the start, the repair was undone, and the share rose
       to 14.67% (R27), and to 12.25% with power recovery ahead of the hold
       repair (R27b), on register-to-register paths of swp_clk in the
       compressor that want 20 to 35 ps more at FF. The top's hold repair
       could only add buffers of about 13 ps each there, since the delay
       cells are kept from every repair.
     - high
     - The top's three hold repairs may use the delay cells HB1xp67 to
       HB4xp67 (at FF 11.6 to 33.8 ps for 0.058 to 0.102 um2), which every
       other repair is still kept from, as in the lane; power recovery
       stays ahead of the hold repair.
     - top R28b (hold-buffer share 7.19%; flow setup and hold met at every
       corner and mode), top R28a (6.82% without power recovery)
   * - R43
     - ``rb_load`` passed one collector register per column, so the west
       column was loaded three cycles after the east. With strobes held high
       on one phase, lanes 0 and 4 re-armed and captured up to four
       ``lane_clk`` edges after lane 3, and from the second snapshot on every
       closing word flagged disagreeing strobe numbers. Delaying the east
       taps instead would have taken the drain to 209 cycles.
     - high
     - Each column's load register takes its own pair of bits straight from
       the sweeper's load register, so every ready enabled lane is loaded in
       the same cycle, as the east column was. ``rb_start`` keeps its
       per-column stagger, and the drain stays at 206 cycles.
     - +test=backpressure (ends with sustained_strobes: every snapshot of
       eight lanes with one strobe number, closing flag 0)
   * - R44
     - The link requester took a read's last byte while its observer's
       registered copy of the target's reset was still high, and ended the
       access one cycle later. A lane reset whose cleared byte reached the
       collecting registers before the observer's copy fell, which the
       constraints allow since they order none of these paths, completed the
       read normally with byte 3 at zero.
     - high
     - Every requester stays busy for two ``apb_clk`` cycles after the last
       byte. The path from each reset port to the observer is bounded at
       1000 ps, below one ``apb_clk`` period, so the abort rule sees every
       reset that cleared the byte before the access completes.
     - ``make test-link-abort`` (engine and lane reads with every reset,
       observer and answer path at zero, half and all of its bound)
