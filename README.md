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

The picture shows the last routed top (R5, 484.7 x 165.2 um), which missed
the die-area goal. The design is **not signed off**. The lane gives SIGNOFF PASS
in both modes at the new outline (lane R6, recorded in `runs/signoff.csv`). The top has a floorplan that meets the die-area goal
(F2, 454.0 x 169.6 um) and meets timing after repair on the flow's estimates,
but its global route is still over capacity in the spine, by one or two
tracks on 56 gcells, so it has no detailed route, GDS or sign-off figures yet.
Every open item stands in `signoff/pending`. The RTL is frozen at commit
b28cbda (`runs/rtl_freeze.rst`). The bench's run `reset_window` fails on it
and is kept as a listed miss: a lane read cut by a lane reset in its last
three `apb_clk` cycles returns its later bytes as zero (`tb/README.rst`). Figures below come from commit 76df920 for
the lane and from the working floorplan F2g for the top unless the run
column says otherwise.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| lane sign-off, both modes | SIGNOFF PASS | **SIGNOFF PASS** (27 checks passed), recorded in `runs/signoff.csv` | lane R6, commit 76df920, `runs/signoff_lane.rst` |
| top sign-off | SIGNOFF PASS | not run on F2: no detailed route (global route 56 gcells, 69 tracks over capacity) | top F2g, `runs/floorplan_top_outline.rst` |
| die area | at most 7,000 um2 a lane, 77,000 um2 the die | lane 6,985.8 um2 (sign-off); die 76,986 um2 (454.032 x 169.56 um) | lane R6; top F2 floorplan |
| swp_clk 850 MHz, setup at SS | slack >= 0 | lane +12.1 ps (sign-off); top +19.1 ps after repair (flow's estimate) | lane R6, top F2g |
| lane_clk 800 MHz, setup at SS | slack >= 0 | lane met (sign-off); wp_hit in the lane +196 ps (flow's extraction); lane_clk mean arrival 256.6 ps | lane R6 |
| xbar_clk 1 GHz, setup at SS | slack >= 0 | +0.4 ps after repair (flow's estimate) | top F2g |
| hold at SS, TT, FF, both modes | met | lane met (sign-off, +6.6 ps); top met after repair (least +11.6 ps at FF, flow's estimate); flat timing not run on F2 | lane R6, top F2g |
| hold buffers | < 8% lane, < 10% top | lane 8.71% (missed); top 4.25% after repair, not final | lane R6, top F2g |
| SLVT share | <= 25% | lane 7.6% | lane R6 |
| static IR drop | 0.6% lane, 2.4% top | lane 0.36% (sign-off); top not run | lane R6 |
| power at TT, sustained workload | (reported) | lane 4.02 mW (clock 1.30 mW, leakage 0.04 mW, sign-off's power check on test=workload); top not run | lane R6 |
| cells | about 22,000 a lane, 15,000 top | 18,468 a lane at W = 6 (the nearest accepted W); 13,750 top plus 22 SRAMs | synthesis, commit 9ea163b |
| drain of a 12,288-bit snapshot | <= 208 cycles | 206 | bench workload |
| utilization | 54% lane, 52% top | lane 53.7%, top 51.9%, both at the scan swap | lane R6, top F2 |
| clock trees at SS | swp_clk 595 ps, 100 ps skew over both levels; lane_clk about 250 ps; xbar_clk 350 ps, 80 ps | swp_clk 526.2 ps mean, 14.6 ps skew over both levels; lane_clk 256.6 ps mean (sign-off); xbar_clk 348.8 ps, 17.7 ps (after the tree, flow's estimate) | lane R6, top F2g |
| outline | about 3:1 | 454.0 x 169.6 um (2.68:1) | top F2 |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | top 99.8% / 98.6%, 29 of 30, 20 of 20; lane 99.0% / 96.9%, 29 of 30, 18 of 20 | bench with 12 runs |

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: testbench with mutants at both levels, the lane through global placement with its checks, equivalence of that netlist with the RTL, the floorplan check and its bad case, and the early sign-off check of both levels |
| `make` | synthesis, floorplan, scan, placement and reports of both levels from the committed files |
| `make own-checks`, `make test-own-checks` | the scan shift simulation and the four-state reset check, and their refusal of bad inputs |
| `make signoff` | every level from the committed files to GDS, the sign-off run of the lane and then of the top, the target scripts (`make targets`: utilization, hold-buffer and SLVT shares, cells, clock figures, flat timing at SS, TT and FF) and the views. The top stops at global route while it is over capacity |
| `make views` | the hand-off views of both levels into `build/views` (GDS, LEF, Liberty per corner, netlists, SPEF per corner, SDC per mode, pin orders, scan chain tables); see `doc/integration.rst` |
| `make check-constraints`, `make test-check-constraints` | each level's constraints in both modes: no unconstrained endpoint and no object list that matches nothing, and the refusal of a bad case |
| `signoff run signoff/sce_lane.toml`, `signoff/sce_top.toml` | the sign-off of each level |

The sign-off command `signoff` (1.6d) is a tool that the project needs; only
its SIGNOFF PASS counts as signed off. Where it can't serve the design, the
row in `signoff/pending` starts with `tool:` and names the project's check
that stands in; there is no such row now. At the top, `wp_hit` is bounded
by path delays from its clock pin, with the lane's mean arrival given per
corner in the constraints, since the limits give those ports no budget. The synthesis, place-and-route,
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
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools |
