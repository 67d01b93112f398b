# INLET-MPRE

INLET-MPRE is the multi-pass CABAC slice re-encoder of a broadcast headend encoder chip.
It takes each HEVC slice as syntax records on a 128-bit AXI4-Stream, codes it eight times at once at quantizer offsets +0 to +7 in eight identical pass partitions, picks the finest version within the slice's byte target, pads it with cabac_zero_words to within two bytes of the target, inserts emulation prevention and sends it on a 64-bit AXI4-Stream.
It is built in ASAP7 at 800 MHz at the SS corner with a long-life grade, as two levels: the partition `mpre_pass`, hardened once and placed eight times, and the top `inlet_mpre`.

![Routed top level: the west column with the two record stores, two rows of four partitions facing the spine, the east output column](doc/images/inlet_mpre_routed.png)

The picture shows the routed top of run 008, drawn by `make pictures`, which also draws the partition (`doc/images/mpre_pass_routed.png`).

**Status: not signed off.**
Both levels are routed to GDS from the committed scripts.
The partition passes every sign-off check: `signoff run signoff/mpre_pass.toml` gives SIGNOFF PASS.
The top fails the checks listed under "What is open", each with its figure in `signoff/pending`.

**RTL freeze** is declared at commit a1d58bf, the last RTL change, which a failure of the sign-off command's crossing check called for.
The outline of each level at freeze, with its derivation, is in doc/plan.rst (Floorplan, Sizes): partition core 136.134 x 85.050 um in a die of 138.294 x 87.210 um, top die 712.746 x 188.460 um.
Later RTL changes need a reason from a report, a review or a failing test.

## Targets and results

Figures come from run 008 at commit 7cab0fd, a clean checkout built and signed off by `make signoff SIGNOFF_RECORD=--record` (records in `runs/`).
Timing is at SS with OCV, the grade's derates and the uncertainties, on extracted parasitics.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 27 checks | 008 |
| Sign-off, top | SIGNOFF PASS | SIGNOFF FAIL: 25 checks pass (equivalence, crossings, gate-level runs, clocks, power, IR, LVS, routing, mutants, coverage, levels); electrical, slack, drc and constrained fail (below) | 008 |
| Core clock, setup at SS | 800 MHz, 0.63 V, 100 C | partition +37.4 ps; top -6.8 ps on 2 of 8,530 endpoints; flat -7.2 ps on the same 2 | 008 |
| Hold at FF | met | partition +11.1 ps, top +5.0 ps, flat +5.0 ps | 008 |
| Scan shift | 100 MHz | partition +5.6 ns setup; flat +1.5 ns setup, +5.0 ps hold | 008 |
| Uncertainty, derates | 30 ps setup, 8 ps hold, 5% OCV, 7% late grade derate | in every mode's SDC; sdc check passes at both levels | 008 |
| Port budgets | records 450 ps, bitstream 650 ps, AXI4-Lite 1,250 ps in and 1,100 ps out | from the mean clock arrival; the port skew check passes at both levels | 008 |
| Transitions | 90 ps data, 55 ps clock | partition met (clock 30.2 ps); top 1,626 pins over 90 ps at SS, clock pins met | 008 |
| Insertion delay, flat | 600 ps core, 710 ps AXI4-Lite | clk 635.0 ps, clk_lite 518.4 ps; partition tree 146 ps | 008 |
| Skew, flat | 100 ps over all registers of a clock | clk 218.5 ps, clk_lite 6.4 ps; partition alone 19.2 ps | 008 |
| Clock layers | M5-M6 partition, M6-M7 top, above the leaf buffers | partition 0 um outside; top 20.8 um of 8,658 um outside | 008 |
| SLVT share | at most 28% of cells | partition 5.2%, top 12.3%, all 5.7% | 008 |
| Partition utilization | 54% | 53.8% at the floorplan, 61.2% routed with tree, hold and repair buffers | 008 |
| Top channels | at most 12 um | 2.538 um, spine 11.88 um | 008 |
| Static IR drop | 2% per rail: 0.5% partition, 1.5% top | partition 0.26%, top 0.41%, added up 0.59% (VDD) and 0.68% (VSS) | 008 |
| Throughput | no slice over R + ceil(Y / BYPASS_BINS) + 40 cycles | slice_overrun_cycles 0 | 008 |
| Padding | every slice within two bytes of its target | target_gap_bytes 2 | 008 |
| Cells | 27,000 partition, 12,000 top's own | 27,740 and 11,458 at synthesis; 233,296 in all | 008 |
| Testbench | all runs pass; mutants 85% and 70%; coverage 90% lines and branches | top 16 of 16 runs, partition 8 of 8; partition mutants 29 of 30 and 18 of 20; partition coverage 98.8% lines, 97.7% branches; top mutants 28 of 30 and 17 of 20, coverage 99.7% lines, 99.0% branches | 008 |
| Scan | full scan, chains stitched by location, shift simulation | 8 chains of 5,825 flip-flops through the top, 47,112 bits shifted without a mismatch; four-state run with no unknown control output after reset | 008 |

## What is open

Each open item is in `signoff/pending` with its figure, and run 008 gives its cause.

- The top's slew misses: 1,626 pins over 90 ps at SS in the sign-off command's extraction, worst on the scan_en tree, where the routed repair, timing on its own quick extraction, saw 132. A scratch run that extracted every net in full and buffered the nets of ports under case analysis did not reduce them and was dropped.
- Two setup endpoints at -6.8 ps from `bs_tready` into the event transfer.
- The core clock's insertion delay (635 ps against 600 ps) and flat skew (218.5 ps against 100 ps): every register group is padded to a 519 ps mean, and the spread of the trees below the top's roots is what remains.
- 20.8 um of the top's clock wire above the leaves lies off M6 and M7, on gated trees in the east block.
- Run 008's top failed the constraint check on the reset pins in shift, which had hold cut without a bound; commit 94c4e1a bounds them by one shift period, and `signoff run --early` passes on it, but no layout has been signed off with it yet.
- The top's DRC on 274 sampled windows of 1,368: 1,006 markers of M7.W.2 (M7 wider than 0.64 um) and 10,452 of V6.S.1-2-3 (V6 cuts closer than 45 nm), both in the grid's stacked vias from M6 to M9, whose M7 landings take the width of the 1.6-um M9 straps and whose V6 cuts keep pdngen's default pitch. The grid script needs its own M6-M7 connection with a wider cut pitch and landings within 0.64 um.

## Using the repository

You need the installed `signoff` command, which is the project's sign-off, and the tools that tools/README.rst lists with their versions and the steps they run.
OpenROAD-flow-scripts is expected in `$FLOW_HOME` with its ASAP7 platform.

| Command | What it does |
|---|---|
| `make test` | the CI checks: model self-test, testbench, coverage and mutants through `signoff`, the partition's flow through global placement with its checks, the top through placement, equivalence of the placed partition, and `signoff run --early` on both levels |
| `make route-pass`, `make route-top` | each level from synthesis to GDS, stage by stage, each stage keyed on the content of its inputs |
| `make signoff` | both levels to GDS, `signoff run` on the partition and then the top, and the project's own checks; fails if any of them fails |
| `make handoff` | the hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC and the grade script) in `build/handoff` |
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
| `scripts/` | long-life grade, floorplan, clock layer, SLVT and IR checks, design descriptions |
| `signoff/` | sign-off configurations, locked limits and open items |
| `tools/` | everything that names the team's tools |
| `runs/` | run table and run records |
