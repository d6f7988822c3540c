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

The design is **not signed off**. The lane partition passes its whole
sign-off run in both modes. The top is routed to a first GDS and has had a
whole sign-off run, which is open (16 checks pass, the rest are listed): detailed routing leaves violations at the
register files' pin edges, so the layout has shorts, extraction stops, and
no timing, power or drop check of the top has run. Flat timing across both
levels meets the functional mode and misses shift-mode hold into the lanes.
The top's hold buffers and utilization miss their targets. Every open item
stands in `signoff/pending`. The RTL is frozen at commit b28cbda
(`runs/rtl_freeze.rst`).

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| lane sign-off, both modes | SIGNOFF PASS | **SIGNOFF PASS** (26 checks passed) | lane R3, commit 2a9f70c |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN (16 checks passed): routing 4 of 39 items, drc 3 of 12, lvs 119 shorts; extraction stops, so timing, power and drop did not run (`runs/signoff_top.rst`) | top R5, commit 033d3b3 |
| swp_clk 850 MHz, setup at SS | slack >= 0 | lane +6.6 ps (sign-off); top +19 ps (flow's extraction, not a sign-off figure) | lane R3, top R5 |
| lane_clk 800 MHz, setup at SS | slack >= 0 | lane met (sign-off); flat over both levels +8.9 ps at wp_hit (flow's extraction at the top, not a sign-off figure) | lane R3, top R5, `runs/flat_timing.rst` |
| xbar_clk 1 GHz, setup at SS | slack >= 0 | +30 ps (flow's extraction) | top R5 |
| hold at SS, TT, FF, both modes | met | lane met (sign-off, +9.7 ps); flat func met at SS and FF (+7.2 ps worst); flat shift -305 ps at SS (lanes take scan_clk 395 ps after the top's mean; missed) | lane R3, top R5, `runs/flat_timing.rst` |
| hold buffers | < 8% lane, < 10% top | lane 7.7%; top 12.9% (missed) | lane R3, top R5 |
| SLVT share | <= 25% | lane 2.0%; top 14.8% | lane R3, top R5 |
| static IR drop | 0.6% lane, 2.4% top | lane 0.25%; top not run (extraction stops) | lane R3 |
| cells | about 22,000 a lane, 15,000 top | 18,468 a lane at W = 6 (the nearest accepted W); 13,750 top plus 22 SRAMs | synthesis, commit 9ea163b |
| drain of a 12,288-bit snapshot | <= 208 cycles | 206 | bench workload, commit 10a2fbf |
| utilization | 54% lane, 52% top | lane 53.8% at the scan swap (64.1% routed); top 45.0% at the scan swap (missed) | targets record |
| clock trees at SS | swp_clk 595 ps, 100 ps skew over both levels; lane_clk about 250 ps; xbar_clk 350 ps, 80 ps | swp_clk 517.6 ps mean, 41.3 ps skew; lane_clk 277.5 ps, 11.7 ps; xbar_clk 366.5 ps (missed), 5.5 ps | lane R3, top R5, `runs/flat_timing.rst` |
| outline | about 3:1 | 484.7 x 165.2 um (2.93:1) | top R5 |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | top 99.8% / 98.6%, 29 of 30, 20 of 20; lane 99.0% / 96.9%, 29 of 30, 18 of 20 | commit 10a2fbf |

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: testbench with mutants at both levels, the lane through global placement with its checks, equivalence of that netlist with the RTL, the floorplan check and its bad case, and the early sign-off check of both levels |
| `make` | synthesis, floorplan, scan, placement and reports of both levels from the committed files |
| `make own-checks`, `make test-own-checks` | the scan shift simulation and the four-state reset check, and their refusal of bad inputs |
| `make signoff` | every level from the committed files to GDS, the sign-off run of the lane and then of the top, and the target scripts (`make targets`: utilization, hold-buffer and SLVT shares, cells, clock figures, flat timing) |
| `signoff run signoff/sce_lane.toml`, `signoff/sce_top.toml` | the sign-off of each level |

The sign-off command `signoff` (1.6d) is a tool that the project needs; only
its SIGNOFF PASS counts as signed off. Where it can't serve the design, the
row in `signoff/pending` starts with `tool:` and names the project's check
that stands in. At the top, its port budgets
count from the mean arrival over the top's own registers and leave out the
lanes' registers, so `wp_hit` is judged from the clock port there; the flat
timing script (`make targets-flat`), which sees the lanes' registers, stands
in for that budget; it becomes a `tool:` row once the top's slack check
runs at all. The synthesis, place-and-route,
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
