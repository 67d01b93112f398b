# INLET-MPRE

INLET-MPRE is the multi-pass CABAC slice re-encoder of a broadcast headend encoder chip.
It takes each HEVC slice as syntax records on a 128-bit AXI4-Stream, codes it eight times at once at quantizer offsets +0 to +7 in eight identical pass partitions, picks the finest version within the slice's byte target, pads it with cabac_zero_words to within two bytes of the target, inserts emulation prevention and sends it on a 64-bit AXI4-Stream.
It is built in ASAP7 at 800 MHz at the SS corner with a long-life grade, as two levels: the partition `mpre_pass`, hardened once and placed eight times, and the top `inlet_mpre`.

![Routed top level: the west column with the two record stores, two rows of four partitions facing the spine, the east output column](doc/images/inlet_mpre_routed.png)

The picture shows the routed top of run 013, drawn by `make pictures`, which also draws the partition (`doc/images/mpre_pass_routed.png`).

**Status: both levels give SIGNOFF PASS; three of the project's own clock checks are open.**
Both levels are routed to GDS from the committed scripts, and in the closure run (run 013) both give SIGNOFF PASS: the partition at 5ea7d58 and the top at 0fd5438, on the layouts built at ef50846. The top's first sign-off in that run had failed only levels, which read the partition's earlier verdict.
Three of the project's own checks still miss, each listed in `signoff/pending` with its figure: the flat clock insertion delay, the flat clock skew and 1.4 um of the top's clock wire off its layers.

**RTL freeze** is declared at commit a1d58bf.
Two RTL changes followed, each for a sign-off finding (run 012): the event transfer registers its output events before its clock gate (6481be7, a setup miss from `bs_tready`), and the context store reads no array past its end (39a3729, for the equivalence proof with unknowns taken strictly).
The outline of each level at freeze, with its derivation, is in doc/plan.rst (Floorplan, Sizes); the routed dies are 138.24 x 87.21 um (12,055.9 um2 against a goal of 12,100) and 711.612 x 188.46 um (134,110 um2 against 134,500).

## Targets and results

Figures come from run 013, the closure run: `make signoff SIGNOFF_RECORD=--record` from a clean checkout of ef50846, which built both layouts, and the sign-off of the partition at 5ea7d58 and of the top at 0fd5438 on those layouts (records in `runs/`).
Timing is at SS with OCV, the grade's derates and the uncertainties, on extracted parasitics.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 28 checks | 013 |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks (levels failed in the first run on the partition's earlier verdict) | 013 |
| Core clock, setup at SS | 800 MHz, 0.63 V, 100 C | partition +53.0 ps, top +32.4 ps, flat +39.8 ps | 013 |
| Hold at FF | met | partition +11.0 ps, top +15.7 ps, flat +11.6 ps | 013 |
| Scan shift | 100 MHz | flat +1.1 ns setup, +11.6 ps hold | 013 |
| Uncertainty, derates | 30 ps setup, 8 ps hold, 5% OCV, 7% late grade derate | in every mode's SDC; sdc check passes at both levels | 013 |
| Port budgets | records 450 ps, bitstream 650 ps, AXI4-Lite 1,250 ps in and 1,100 ps out | from the mean clock arrival; the port skew check passes at both levels | 013 |
| Transitions | 90 ps data, 55 ps clock | electrical passes at both levels; clock pins 32.1 ps (partition) and at most 30 ps at the top's register clock pins (run 011's layout) | 013 |
| Insertion delay, flat | 600 ps core, 710 ps AXI4-Lite | **clk 633.5 ps (missed)**, clk_lite 512.0 ps; partition tree 153 ps | 013 |
| Skew, flat | 100 ps over all registers of a clock | **clk 112.2 ps (missed)**, clk_lite 2.9 ps; partition alone 18.5 ps | 013 |
| Clock layers | M5-M6 partition, M6-M7 top, above the leaf buffers | partition 0 um outside; **top 1.4 um of 7,160 um outside (missed)** | 013 |
| SLVT share | at most 28% of cells | partition 5.9%, top 3.1%, all 5.7% | 013 |
| Partition utilization | 54% | 53.7% at the floorplan, 60.8% routed with tree, hold and repair buffers | 013 |
| Top channels | at most 12 um | 2.160 um, spine 11.88 um | 013 |
| Static IR drop | 2% per rail: 0.5% partition, 1.5% top | partition 0.40%, top 0.42%, added up 0.82% (VDD) and 0.69% (VSS) | 013 |
| DRC | no marker beyond the stock blocks' rules | 0 at both levels | 013 |
| Throughput | no slice over R + ceil(Y / BYPASS_BINS) + 40 cycles | slice_overrun_cycles 0 | 013 |
| Padding | every slice within two bytes of its target | target_gap_bytes 2 | 013 |
| Cells | 27,000 partition, 12,000 top's own | 27,713 and 11,523 at synthesis | 013 |
| Testbench | all runs pass; mutants 85% and 70%; coverage 90% lines and branches | top 16 of 16 runs, partition 8 of 8; partition mutants 29 of 30 and 18 of 20, coverage 98.8% lines, 97.7% branches; top mutants 29 of 30 and 17 of 20, coverage 99.7% lines, 99.0% branches | 013 |
| Scan | full scan, chains stitched by location, shift simulation | 8 chains through the top, 47,172 bits shifted without a mismatch; four-state run with no unknown control output after reset | 013 |

## What is open

Each open item is in `signoff/pending` with its figure and what was tried, and runs 011 and 013 give the cause.

- Flat insertion delay of `clk`, 633.5 ps against 600 ps, and flat skew, 112.2 ps against 100 ps (598.1 and 93.4 ps in the first closure run of the same flow). The pads are set from the tree stage's estimate, and the routed trunk is 22 to 29 ps a column slower than that estimate, which spreads the partitions' clock pins over 86 ps. Padding again on global-route parasitics, or a balanced trunk, has not been tried.
- 1.4 um of the top's clock wire above the leaves lies off M6 and M7, on one net between a pad and a clock gate.
- Three mutants survive at the top and three in the partition; run 005 and run 013 give the reasoning for each, and one of the partition's (`mpre_residual.sv` line 594) is not yet settled by a simulation of the mutant.

## Using the repository

You need the installed `signoff` command, which is the project's sign-off, and the tools that tools/README.rst lists with their versions and the steps they run.
OpenROAD-flow-scripts is expected in `$FLOW_HOME` with its ASAP7 platform.

| Command | What it does |
|---|---|
| `make test` | the CI checks: model self-test, testbench, coverage and mutants through `signoff`, the partition's flow through global placement with its checks, the top through placement, equivalence of the placed partition, and `signoff run --early` on both levels |
| `make route-pass`, `make route-top` | each level from synthesis to GDS, stage by stage, each stage keyed on the content of its inputs |
| `make signoff` | both levels to GDS, `signoff run` on the partition and then the top, and the project's own checks; fails if any of them fails |
| `make handoff` | the hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC and the grade script) in `build/handoff`, with their checks and a manifest, from the signed-off layouts, which it never builds. `RUN=NAME` names the run in the manifest |
| `make pictures` | the layout pictures of both levels |
| `python3 -m model.trace --case basic --slice 0 --pass 0 --what steps` | the reference model's intermediate streams for one slice and pass |

The project's own checks, each with a `-fails` twin that must see it refuse a bad input:

| Target | Measures |
|---|---|
| `flat-timing`, `flat-clock` | both levels flat, the partitions by instance with their parasitics, at SS and FF in both modes; insertion delay and skew over all registers |
| `clock-layers-pass`, `clock-layers-top` | routed clock wire above the leaves on M5-M6 and M6-M7 |
| `slvt-share` | SLVT cells at each level and in all |
| `ir-sum` | static drop of both levels added up per rail |
| `scan-shift-pass`, `scan-shift-top` | a pattern through every chain of the routed netlist |
| `four-state-pass`, `four-state-top` | control outputs known after reset, from an unknown start |
| `check-floorplan-pass-final`, `check-floorplan-top-final` | utilization, channels, spine, pin sides, macro orientation, chains and layers of the routed layouts |
| `handoff-checks` | the hand-off views: the partition merged into the top's GDS, the top abstract's pins and supply, and each level's models across the corners and without a driving cell |

CI runs `.ci/run`, which installs what it needs and calls `make test`.
Build output goes to `build/`, which can be a link to a larger disk.

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), ports and registers (`interface.rst`), design review, integration notes |
| `rtl/` | SystemVerilog RTL, one module per file, with the macro and kit cell simulation models in `rtl/models/` |
| `tb/` | self-checking top-level testbench, scan shift and four-state testbenches |
| `model/` | Python reference model, its CABAC decoder and the trace command |
| `tests/` | case generator and generated cases (`tests/cases/`), test make targets |
| `constraints/` | SDC by level, mode, clock and interface |
| `flow/` | floorplan, grid, placement, clock, routing and check scripts, flat timing, and the flow guide |
| `scripts/` | long-life grade, floorplan, clock layer, SLVT and IR checks, hand-off checks and manifest, design descriptions |
| `signoff/` | sign-off configurations, locked limits and open items |
| `tools/` | everything that names the team's tools |
| `runs/` | run table and run records |
