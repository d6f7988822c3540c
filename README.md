# Epidote-SCE

Epidote-SCE is the snapshot capture engine of the emulation processor. On a
capture strobe each of its eight lane partitions copies its cluster's
1,536-bit user-state tap into shadow flops without stopping the cluster
clock, hands the capture to a readback chain with a CRC, and raises
watchpoint hits to the cluster. The top sweeps the lanes east column first,
compresses their words with an LZ-style match engine over 22 SRAMs, and
sends the tokens over a 128-bit AXI4-Stream. Configuration is over APB, and
the emulator's 256-bit inter-cluster bus passes through the spine. The
design is built in ASAP7 for 850 MHz at the slow corner (SS, 0.63 V, 100 C).

![Routed top level](runs/images/sce_top_routed.png)

The picture shows the routed top R29 (454.0 x 169.6 um): the eight lanes in
two rows under the supply straps, the spine between them and the compressor
block with its 22 SRAMs at the east end. The design is **not signed off**.

**Status.** Lane R7 (flow at commit 3e8daf3) and top R29 (flow at commit
c463372, RTL at commit c42d590) are the current layouts. The RTL changed
three times after its freeze, each for a failing test (`runs/rtl_freeze.rst`).
The APB block's link requesters stay busy for two `apb_clk` cycles after
the last byte of an access, so that a target reset that cleared that byte
ends the access with `apb_pslverr` whatever the order of the observer's and
the target's paths (design review R44, `make test-link-abort`). Every ready
enabled lane takes `rb_load` in the same cycle, so that lanes strobed
together hold one strobe number under sustained strobes (R43, bench run
`sustained_strobes`); the drain stays at 206 cycles. The lane's RTL is
unchanged, and the top was laid out again on the new RTL. The lane's whole
sign-off run on that RTL gives SIGNOFF PASS in both modes. The top's whole
sign-off run on R29 (commit e880536, 1 h 29 min, started after the lane's
run had its verdict) gives SIGNOFF OPEN: 27 checks pass, among them levels,
routing with no marker, DRC, LVS, slack, corners, power, drop, the timing
audits and the function checks, and only parasitics and electrical stay
open, as `tool:` rows at the abutted cluster ports (see below). The top is
therefore **not signed off**. A clean clone of commit e880536 with an empty
build folder and HOME rebuilt lane R7 and top R29 byte for byte in
16 minutes, the GDS files equal by layout compare
(`runs/route_top_outline.rst`, section Top R29).

The layouts since release 1.0 (commit aa0e617, lane R7 and top R16,
`runs/release.rst`) changed only the top. Top R17 delays the top's
registers to the lanes' in shift mode (design review R37); R20 builds the
xbar_clk tree in SLVT, which meets its 350 ps budget (R38); R21 keeps the
router's vias off the register files' pins (R39); R24 has the router's
repairs buffer for the limits alone (R40); R25 repairs `scan_en`'s nets
for Liberty's slew limit; R26 stands the two capture buffers one M4
track apart (R41); R28b lets the hold repairs use the delay cells (R42);
and R29 carries the RTL changes of R43 and R44. The router's markers fell
from 5,811 (R20) to 399 (R21), 3 (R24 and R25) and none at sign-off (R26,
R28b and R29). Flat timing of both levels meets setup and hold in both
modes at SS, TT and FF. Every open item stands in `signoff/pending` with
its figure and cause. The figures below come from lane R7 and top R29
unless the run column says otherwise. The hand-off views of release 1.0
are R16's; `doc/integration.rst` gives their figures and those of R29's
views.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| lane sign-off, both modes | SIGNOFF PASS | **SIGNOFF PASS** on the current RTL (28 checks passed in the run beside the top's layout, 27 in a second run with `--record`); SIGNOFF PASS with `--release` on release 1.0 | lane R7: whole runs at commits 375ea77 and e880536, `runs/route_top_outline.rst`, section Top R29; release 1.0, commit aa0e617, `runs/release.rst` |
| top sign-off, both modes | SIGNOFF PASS | not signed off: SIGNOFF OPEN in the whole run, 27 checks passed (levels, routing with no marker, DRC, LVS, slack, corners, power, drop, the timing audits and the function checks among them); only parasitics and electrical open, as `tool:` rows at the abutted cluster ports (see below). Release 1.0 (R16): SIGNOFF FAIL, see `runs/release.rst` | top R29, whole run at commit e880536, `runs/route_top_outline.rst` |
| die area | at most 7,000 um2 a lane, 77,000 um2 the die | lane 6,985.8 um2; die 76,986 um2 (454.032 x 169.56 um), both from sign-off's placement check | lane R7, top R29 |
| swp_clk 850 MHz, setup at SS | slack >= 0 | lane +5.5 ps, top +42.5 ps (sign-off's timing reports, worst of both modes) | lane R7, top R29 |
| lane_clk 800 MHz, setup at SS | slack >= 0 | met in the lane's sign-off; lane_clk mean arrival 271.3 ps | lane R7 |
| xbar_clk 1 GHz, setup at SS | slack >= 0 | +29.7 ps (sign-off's timing reports; flow's extraction +24.7 ps) | top R29 |
| hold at SS, TT, FF, both modes | met | lane +7.6 ps, top +14.2 ps (sign-off, SS, TT and FF); flat timing of both levels meets both modes at all three corners (least hold +7.6 ps in func, +6.4 ps in shift mode, both at FF) | lane R7, top R29, `runs/route_top_outline.rst` |
| hold buffers | < 8% lane, < 10% top | lane 2.28% (1,371); top 3.96% (1,987), target scripts on the final databases | lane R7, top R29 |
| SLVT share | <= 25% | lane 0.82%, top 1.44% | lane R7, top R29 |
| static IR drop | 0.6% lane, 2.4% top | lane 0.22%; top 1.71% on VDD, 1.64% on VSS (sign-off, at the workload's power at TT) | lane R7, top R29 |
| power at TT, sustained workload | (reported) | lane 3.91 mW (clock 1.27 mW, leakage 0.01 mW); top 97.5 mW with the eight lanes at 3.91 mW each (sign-off's power check in the whole runs), in which the SRAM figures (1.5 mW a register file, 3 mW a capture buffer, and their Liberty energy) are estimates | lane R7, top R29 |
| cells | about 22,000 a lane, 15,000 top | 18,524 a lane at W = 6 (the nearest accepted W); 13,836 top plus 22 SRAMs (sign-off's size check) | lane R7, top R29, commit e880536 |
| drain of a 12,288-bit snapshot | <= 208 cycles | 206 | bench workload |
| utilization | 54% lane, 52% top | lane 53.7%, top 51.9%, both at the scan swap | lane R7, top R29 |
| clock trees at SS | swp_clk 595 ps, 100 ps skew over both levels; lane_clk about 250 ps; xbar_clk 350 ps, 80 ps | swp_clk 551.3 ps mean, 43.3 ps skew over both levels; lane_clk 272.6 ps mean, 16.7 ps skew; xbar_clk 258.5 ps, 5.5 ps skew (target scripts on the final databases, wires estimated from placement, no derates) | lane R7, top R29 |
| outline | about 3:1 | 454.0 x 169.6 um (2.68:1) | top F2 |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | top 99.7% / 98.3%, 29 of 30, 20 of 20; lane 99.0% / 96.9%, 29 of 30, 18 of 20 | bench with 12 runs, whole runs at commit e880536 |

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: testbench with mutants at both levels, the lane through global placement with its checks, equivalence of that netlist with the RTL, the floorplan check, the pin-buffer and cluster-net checks' bad cases, the configuration-link reset test, and the early sign-off check of both levels. It took 5.8 to 7.4 minutes on the current machine (commits e880536 and 75b9060) against an aim of 20 (`runs/ci_time.rst`) |
| `make` | synthesis, floorplan, scan, placement and reports of both levels from the committed files |
| `make own-checks`, `make test-own-checks` | the scan shift simulation, the four-state reset check, the lane pins' buffers, the top's cluster-port nets and the access to the register files' pins (`make check-pin-access`), and the refusal of bad inputs by the first four; the second also runs `make test-link-abort` |
| `make test-link-abort` | the configuration-link reset test (`tests/link_abort/`). The APB block reads a register of the engine and of one lane while the target's reset port falls around the edge that takes the last byte, over both `apb_clk` periods (10 and 2.5 ns), eight target clock phases, and every observer, reset, request and answer path at zero, half and all of its bound in the constraints (269,568 reads, about 35 s). Every read must end with `apb_pslverr` and zero data or return the whole value. A copy of the RTL whose requester ends a read one cycle after its last byte must be refused |
| `make signoff` | every level from the committed files to GDS, the lane's sign-off beside the top's layout and then the top's sign-off, the target scripts (`make targets`: utilization, hold-buffer and SLVT shares, cells, clock figures, flat timing at SS, TT and FF), the project's own checks and the views |
| `make views` | the hand-off views of both levels into `build/views` (GDS, LEF, Liberty per corner, netlists, SPEF per corner, SDC per mode, pin orders, scan chain tables); see `doc/integration.rst` |
| `make check-constraints`, `make test-check-constraints` | each level's constraints in both modes: no unconstrained endpoint and no object list that matches nothing, and the refusal of a bad case |
| `signoff run signoff/sce_lane.toml`, `signoff/sce_top.toml` | the sign-off of each level |

The sign-off command `signoff` (1.6d) is a tool that the project needs; only
its SIGNOFF PASS counts as signed off. Where it can't serve the design, the
row in `signoff/pending` starts with `tool:` and names the project's check
that stands in. There are two such rows, both at the top's cluster ports,
which lie on their lane pins by abutment: `parasitics` wants parasitics on
every net, and these 12,352 nets have no wire (`make check-floorplan` holds
each port on its lane pin), and `electrical` wants a buffer at each port,
which the lane places on its own side of each pin (`make check-pin-buffers`).
At the top, `wp_hit` is bounded by path delays from its clock pin, with the
lane's mean arrival given per corner in the constraints (lane R7's 271.3,
194.3 and 151.4 ps at SS, TT and FF), since the limits give those ports no
budget. In shift mode the top's budgets on `scan_clk` count from the mean
arrival over the top's own registers. The clock tree stage delays those
registers to the lanes' in shift mode (top R20: 556.5 ps against 564.0 ps
at SS), and the top's constraints make the output hold and input setup
budgets there 18.5 to 19.8 ps harder for the lag that is left (the lag
measured before that alignment, on top R11), except on `xbar_out`, whose
paths also carry the 1 GHz stage. The synthesis, place-and-route,
simulation and equivalence tools, their versions and the step each runs are
listed in `tools/README.rst`. The flow also uses OpenROAD, OpenSTA, Yosys,
Verilator and KLayout as installed, and the ASAP7 platform in `$FLOW_HOME`.

## Contents

| folder | contents |
|---|---|
| `doc/` | the specification, the interface (ports, registers, formats), the design review and the integration notes |
| `rtl/`, `models/` | the RTL, one module per file, and the simulation models of the two SRAM macros |
| `tb/` | the reference model and the self-checking testbench |
| `constraints/` | SDC per level and mode |
| `flow/`, `pins/` | floorplan, scan, placement and later stages, and the shared tap pin order |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `runs/` | the run table, run records and layout pictures |
| `tests/cases/` | inputs that the project's checks must refuse |
| `tests/link_abort/` | the configuration-link reset test and its file list |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools |
