# INLET-MPRE

INLET-MPRE is the multi-pass CABAC slice re-encoder of a broadcast headend encoder chip.
It takes each HEVC slice as syntax records on a 128-bit AXI4-Stream, codes it eight times at once at quantizer offsets +0 to +7 in eight identical pass partitions, picks the finest version within the slice's byte target, pads it with cabac_zero_words to within two bytes of the target, inserts emulation prevention and sends it on a 64-bit AXI4-Stream.
It is built in ASAP7 at 800 MHz at the SS corner with a long-life grade, as two levels: the partition `mpre_pass`, hardened once and placed eight times, and the top `inlet_mpre`.

![Routed top level: the west column with the two record stores, two rows of four partitions facing the spine, the clock trunk in red from the southwest corner along the spine, and the east output column](doc/images/inlet_mpre_routed.png)

The picture shows the routed top of release 1.0 with the grid above M4 left out: the eight partitions (named, hatched), the two record stores in the west column, the spine between the rows, and the clock trunk (red) from the clock pins at the southwest corner along the spine.
`make pictures` draws it and the partition (`doc/images/mpre_pass_routed.png`).

## Release 1.0

**Release 1.0 is commit b58a925, and its figures come from run 015, the release run:** `make signoff SIGNOFF_RELEASE=--release` and `make handoff RUN=015` from a clean checkout with an empty build folder.
Both levels give SIGNOFF PASS under the release bars (the partition with 29 checks, the top with 30), and every project check passes, so the block is signed off at its targets.
Commits after b58a925 change only documents and run records.
The release notes (doc/release_notes.rst) give the changes since the closure run and what remains estimated or weak, and `signoff/pending` is empty.

**RTL freeze** is declared at commit a1d58bf.
Two RTL changes followed, each for a sign-off finding (run 012): the event transfer registers its output events before its clock gate (6481be7, a setup miss from `bs_tready`), and the context store reads no array past its end (39a3729, for the equivalence proof with unknowns taken strictly).
The outline of each level at freeze, with its derivation, is in doc/plan.rst (Floorplan, Sizes); the routed dies are 138.24 x 87.21 um (12,055.9 um2 against a goal of 12,100) and 711.612 x 188.46 um (134,110 um2 against 134,500).

## Targets and results

Figures come from run 015 at b58a925 (record in `runs/`).
Timing is at SS with OCV, the grade's derates and the uncertainties, on extracted parasitics.
Figures marked *estimate* rest on the SRAM abstracts or their typical-only timing.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 29 checks, release bars | 015 |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 30 checks, release bars | 015 |
| Core clock, setup at SS | 800 MHz, 0.63 V, 100 C | partition +53.0 ps, top +15.3 ps, flat +17.5 ps (paths through SRAMs are estimates) | 015 |
| Hold at FF | met | partition +11.0 ps, top +15.2 ps, flat +11.6 ps | 015 |
| Scan shift | 100 MHz | flat +1.05 ns setup, +11.6 ps hold | 015 |
| Uncertainty, derates | 30 ps setup, 8 ps hold, 5% OCV, 7% late grade derate | in every mode's SDC and in both levels' timing views; sdc check passes at both levels | 015 |
| Port budgets | records 450 ps, bitstream 650 ps, AXI4-Lite 1,250 ps in and 1,100 ps out | from the mean clock arrival; the port skew check passes at both levels | 015 |
| Transitions | 90 ps data, 55 ps clock | electrical passes at both levels; worst pin 87.8 ps at SS; register clock pins at most 32.1 ps (partition) and 31.4 ps (top) | 015 |
| Insertion delay, flat | 600 ps core, 710 ps AXI4-Lite | clk 592.1 ps, clk_lite 571.6 ps | 015 |
| Skew, flat | 100 ps over all registers of a clock | clk 47.9 ps over 46,490 registers, clk_lite 2.6 ps; partition alone 18.5 ps | 015 |
| Clock layers | M5-M6 partition, M6-M7 top, above the leaf buffers | 0 um outside at both levels (partition 2,457 um, top 7,094 um) | 015 |
| SLVT share | at most 28% of cells | partition 5.90%, top 3.02%, both levels 5.68% | 015 |
| Partition utilization | 54% | 53.7% at the floorplan, 60.8% routed with tree, hold and repair buffers | 015 |
| Top channels | at most 12 um | 2.160 um, spine 11.88 um | 015 |
| Static IR drop | 2% per rail: 0.5% partition, 1.5% top | VDD 0.75% added up (partition 0.40%, top 0.35%), VSS 0.68% (0.31% and 0.37%) (*estimate*) | 015 |
| DRC | no marker beyond the stock blocks' rules | 0 at both levels | 015 |
| Throughput | no slice over R + ceil(Y / BYPASS_BINS) + 40 cycles | slice_overrun_cycles 0 | 015 |
| Padding | every slice within two bytes of its target | target_gap_bytes 2 | 015 |
| Cells | 27,000 partition, 12,000 top's own | 27,713 and 11,523 at synthesis | 015 |
| Testbench | all runs pass; mutants 85% and 70%; coverage 90% lines and branches | top bench 16 of 16 and partition bench 8 of 8 on the RTL and at gate level; mutants 29 of 30 (partition) and 30 of 30 (top), control 18 of 20 at both levels; coverage 98.8% lines and 97.7% branches (partition), 99.8% and 99.3% (top) | 015 |
| Scan | full scan, chains stitched by location, shift simulation | 8 chains at each level; shift simulation of 5,882 bits (partition) and 47,172 bits (top) without a mismatch | 015 |

## What is open

Nothing in `signoff/pending`.
These remain, each with its reason in the release notes:

- Timing through the SRAMs, their power and IR share and their layout rest on typical-only abstracts, so those figures are estimates.
- Surviving mutants: in the partition's draw `mpre_residual.sv` line 594, `mpre_parser.sv` line 373 and `mpre_bs_buffers.sv` line 342, and in the top's draw `mpre_bs_buffers.sv` line 336 and `mpre_residual.sv` line 601. The release notes give the reasoning for each; `mpre_parser.sv` line 373 acts only on a record of an unknown type, whose output the specification leaves undefined, so no test can settle it.
- The clock root and trunk inputs see up to 78.3 ps at SS in the flow's timer, within the 90 ps limit that the sign-off command applies to them but above the 55 ps of the clock limit, which the register clock pins meet.
- The functional-mode setup exception to `scan_out` has a written reason but no proof; the one from `scan_in` rests on the register comparisons with `scan_en` at 0.

## Building the views

`make signoff` builds both levels from the committed scripts and signs them off; `make handoff RUN=NAME` then writes the hand-off views of those layouts into `build/handoff` with a manifest (file, size, checksum, commit and run), and `make handoff-checks-fails` shows each of its checks refusing a bad copy.
The views are listed in doc/integration.rst (Hand-off views), which also says which figures are estimates.

## Using the repository

You need the installed `signoff` command, which is the project's sign-off, and the tools that tools/README.rst lists with their versions and the steps they run.
OpenROAD-flow-scripts is expected in `$FLOW_HOME` with its ASAP7 platform.

| Command | What it does |
|---|---|
| `make test` | the CI checks: model self-test, testbench, coverage and mutants through `signoff`, the bounded checks of two surviving mutants, the partition's flow through global placement with its checks, the top through placement, equivalence of the placed partition, and `signoff run --early` on both levels |
| `make route-pass`, `make route-top` | each level from synthesis to GDS, stage by stage, each stage keyed on the content of its inputs |
| `make signoff` | both levels to GDS, `signoff run` on the partition and then the top, and the project's own checks; fails if any of them fails. `SIGNOFF_RELEASE=--release` applies the release bars, and `SIGNOFF_RECORD=--record`, in a run of its own, writes the figures that later runs are compared with to `runs/signoff.csv` |
| `make handoff` | the hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC and the grade script) in `build/handoff`, with their checks and a manifest, from the signed-off layouts, which it never builds. `RUN=NAME` names the run in the manifest |
| `make pictures` | the layout pictures of both levels |
| `make mutant-miters` | the two-copy checks of the buffer mutants, kept out of `make test` because the two take about 7 minutes |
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
| `mutant-proofs` | the surviving mutants of `mpre_residual.sv` lines 594 and 601, each compared with the RTL's expression over every input sequence of 20 cycles from a start of zeros (a bounded check, not a full proof) |
| `mutant-lemmas-buffers` | the two facts on which the surviving mutants of `mpre_bs_buffers.sv` lines 336 and 342 leave the output alone (no write into a finished buffer, a held preload belongs to a finished buffer), on the packer and buffers over every input sequence of 20 cycles from reset under the encoder's chunk rules (bounded, and not a comparison of the mutants) |
| `mutant-miters` | the same two mutants, each in a copy of the packer and buffers set beside the RTL's, with every output compared in every cycle over every input sequence of 20 cycles from reset under the encoder's chunk rules (bounded, not a full proof) |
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
