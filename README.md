# INLET-MPRE

INLET-MPRE is the multi-pass CABAC slice re-encoder of a broadcast headend encoder chip.
It takes each HEVC slice as syntax records on a 128-bit AXI4-Stream, codes it eight times at once at quantizer offsets +0 to +7 in eight identical pass partitions, picks the finest version within the slice's byte target, pads it with cabac_zero_words to within two bytes of the target, inserts emulation prevention and sends it on a 64-bit AXI4-Stream.
It is built in ASAP7 at 800 MHz at the SS corner with a long-life grade, as two levels: the partition `mpre_pass`, hardened once and placed eight times, and the top `inlet_mpre`.

![Routed top level: the west column with the two record stores, two rows of four partitions facing the spine, the clock trunk in red from the southwest corner along the spine to the east block, and the east output column](doc/images/inlet_mpre_routed.png)

The picture shows the routed top of release 1.1 with the grid above M4 left out: the eight partitions (named, hatched), the two record stores in the west column, the spine between the rows, and the clock trunk (red) from the clock pins at the southwest corner along the spine to the east block, with the feed to the store channel's roots.
`make pictures` draws it and the partition (`doc/images/mpre_pass_routed.png`).

## Release 1.2

**Release 1.2 is commit 2f5babb, and its figures come from run 031, the release run:** `make signoff SIGNOFF_RELEASE=--release` and `make handoff RUN=031` in a clean clone whose build folder began empty.
The partition (29 checks), the base top (30) and the ECO of the top (31) each give SIGNOFF PASS under the release bars, and every project check passes on the release design and on the ECO design, `clock-transition-eco1` among them.
`signoff/pending` holds one row, the sign-off command's fault `clock_pin_transition` (below).

Release 1.2 is a functional ECO of the top on release 1.1's routed layout: a malformed slice leaves as its descriptor beat alone with status 3 (rejected), sets RECORD_ERROR, and leaves every other slice as it would be without it (INLET-MPRE specification, Malformed slices).
It also clears the WPP bits of end of CTU elements in slices without WPP, which release 1.1's passes coded as a new substream, and holds a slice offered during a core reset while CTRL.ENABLE reads 0, which release 1.1 accepted (run 025).
Release 1.1 breaks these rules: on malformed input it can send a slice as coded data, take the next slice's bytes into its buffer, or hold the last descriptor back until a core reset (run 019).
The RTL and test patches in `eco/inlet_mpre_eco1` pass the testbench, coverage and mutants on the patched RTL, and the two newest tests fail before their mends (run 025).
The partitions are not changed.

The ECO stage copies the changed cones into release 1.1's routed top with no start cell moved, holds the 360 clock nets above the leaves as drawn while it routes, and blocks the tracks beside them that their non-default rules keep free (runs 026 to 029).
Its last slew misses at the spine's east mouth, where the blockages leave few M6 tracks, are mended by giving their drivers their own cell in SLVT, which keeps pins and wires, since larger cells there needed routes that did not close (run 030).
In run 031 the ECO's layout meets 55 ps on every clock pin (`clock-transition-eco1`: 49.7 ps at SS on `clock_trunk_8/A`), the data slew limit (worst 87.2 ps at SS), setup +19.0 ps at SS and hold +17.9 ps at FF (flat over both levels +19.1 ps and +11.6 ps), with 2,225 cells added and 796 removed.
`make handoff` writes the top's views from the ECO's layout; release 1.1's views come from its commit, 1bde3bd.
The step that routed the trunk again after the stage in release run 024 (895b196) stays in `flow/retired`, outside the build.

![Routed top of the ECO, release 1.2 (run 031): the 2,225 cells that the ECO added in yellow, in the west column, the repeaters along the spine, and the repairs at the spine's east mouth and in the east block](doc/images/inlet_mpre_eco1_routed.png)

The picture is drawn from the layout of the stage of 92fd233, which run 031 signed off; at this scale it is the same image as that of run 029's layout.

| Target, ECO of the top | Specification | Measured in run 031 |
|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks, release bars |
| Setup at SS, hold at FF | met | +19.0 ps, +17.9 ps; flat over both levels +19.1 ps and +11.6 ps |
| Transitions | 90 ps data, 55 ps clock | worst data pin 87.2 ps (`rebuffer8367/A`); `clock-transition-eco1` 49.7 ps at SS, 0 pins over at SS, TT and FF |
| Insertion delay and skew, flat | 600 ps, 100 ps | clk 577.9 ps and 40.8 ps over 46,575 registers; clk_lite 555.4 ps and 2.6 ps |
| ECO targets | at most 3,500 cells added, 7,900 nets rerouted | 2,225 added, 796 removed, none moved or resized among start cells; 5,765 nets rerouted |
| Frozen design | ports, pins, outline, start placement and clock tree | frozen check 0 changes; [frozen] exceptions match the stage's listing (`eco-frozen-current`) |
| Static IR | 2% per rail over both levels | 1.467% (VDD), top 1.063% |
| SLVT share | at most 28% | top 5.47%, both levels 5.86% |
| DRC | no marker beyond the stock blocks' rules | 0 |

## Release 1.1

Release 1.1 stays buildable from its commit. **Release 1.1 is commit 1bde3bd, and its figures come from run 018, the release run:** `make signoff SIGNOFF_RELEASE=--release` and `make handoff RUN=018` from a clean checkout with an empty build folder.
Both levels give SIGNOFF PASS under the release bars (the partition with 29 checks, the top with 30), and every project check passes, `clock-transition` among them, so the block is signed off at its targets.
`signoff/pending` holds one project row, a fault of the sign-off command that the project's own check stands in for (below).
Commits after 1bde3bd leave the base levels' RTL, constraints and layout scripts as they were, so that `make route-pass route-top` rebuilds release 1.1's routed DEFs byte for byte (`release-layouts`, checked in runs 019 to 022, 025, 026 and 031, and the layouts of run 024 had the same checksums); they add the ECO of release 1.2, documents, pictures and run records, and 8692067 merges two recipes of the bounded mutant checks into one with the same verdicts.
The release notes (doc/release_notes.rst) give each release's changes, what remains open or estimated, and each item's reason.
Release 1.0 is commit b58a925 (run 015).

Release 1.1 holds every pin of both clock networks within the long-life grade's 55 ps clock transition, not only the register clock pins, and a check of its own measures it (`clock-transition`).
The scan chains are stitched so that the top's own flip-flops end beside `scan_out`, and both functional scan exceptions are gone.

**RTL freeze** is declared at commit a1d58bf.
Three RTL changes followed: the event transfer registers its output events before its clock gate (6481be7, a setup miss from `bs_tready` in run 008), the context store reads no array past its end (39a3729, for the equivalence proof with unknowns taken strictly), and, in release 1.1, the top's handover assertions wait for the first core reset (b4891ce), an assertion-only change that leaves the synthesized netlist unchanged.
The outline of each level at freeze, with its derivation, is in doc/plan.rst (Floorplan, Sizes); the routed dies are 138.24 x 87.21 um (12,055.9 um2 against a goal of 12,100) and 711.666 x 188.46 um (134,121 um2 against 134,500).

## Targets and results

The table gives the base levels of release 1.1, which release 1.2 keeps byte for byte (`release-layouts` in run 031); the ECO's figures are in the table above. Figures come from run 018 at 1bde3bd (record in `runs/`), but static IR, which run 026 measured on the same layouts on the stated basis.
Timing is at SS with OCV, the grade's derates and the uncertainties, on extracted parasitics.
Figures marked *estimate* rest on the SRAM abstracts or their typical-only timing.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 29 checks, release bars | 018 |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 30 checks, release bars | 018 |
| Core clock, setup at SS | 800 MHz, 0.63 V, 100 C | partition +53.0 ps, top +28.6 ps, flat +23.5 ps (paths through SRAMs are estimates) | 018 |
| Hold at FF | met | partition +11.0 ps, top +17.9 ps, flat +11.6 ps | 018 |
| Scan shift | 100 MHz | top +1.07 ns setup, +17.9 ps hold | 018 |
| Uncertainty, derates | 30 ps setup, 8 ps hold, 5% OCV, 7% late grade derate | in every mode's SDC and in both levels' timing views; sdc check passes at both levels | 018 |
| Port budgets | records 450 ps, bitstream 650 ps, AXI4-Lite 1,250 ps in and 1,100 ps out, test ports 40% | from the mean clock arrival; the port skew check passes at both levels; `scan_in` and `scan_out` timed in functional mode too | 018 |
| Transitions, data | 90 ps | electrical passes at both levels; worst data pin 85.6 ps (top) and 68.6 ps (partition) at SS | 018 |
| Transitions, clock | 55 ps on every clock pin | `clock-transition`: worst 49.8 ps at SS (`clock_trunk_8/A`), 48.2 ps at FF, 47.7 ps at TT, flat over both levels | 018 |
| Insertion delay, flat | 600 ps core, 710 ps AXI4-Lite | clk 576.0 ps, clk_lite 555.4 ps | 018 |
| Skew, flat | 100 ps over all registers of a clock | clk 38.9 ps over 46,490 registers, clk_lite 2.6 ps; partition alone 18.5 ps | 018 |
| Clock layers | M5-M6 partition, M6-M7 top, above the leaf buffers | 0 um outside at both levels (partition 2,457 um, top 6,789 um) | 018 |
| SLVT share | at most 28% of cells | partition 5.90%, top 5.83%, both levels 5.89% | 018 |
| Partition utilization | 54% | 53.7% at the floorplan, 60.8% routed with tree, hold and repair buffers | 018 |
| Top channels | at most 12 um | 2.160 um, spine 11.88 um | 018 |
| Static IR drop | 2% per rail: 0.5% partition, 1.5% top | VDD 1.45% added up (partition 0.40%, top 1.05%), VSS 1.37% (0.32% and 1.05%), each SRAM at its Liberty power plus 1.5 mW (record stores 3 mW), each partition at 11.0 mW at the top, the top fed at its bumps on a 50 um pitch (*estimate*) | 026 |
| DRC | no marker beyond the stock blocks' rules | 0 at both levels | 018 |
| Throughput | no slice over R + ceil(Y / BYPASS_BINS) + 40 cycles | slice_overrun_cycles 0 | 018 |
| Padding | every slice within two bytes of its target | target_gap_bytes 2 | 018 |
| Cells | 27,000 partition, 12,000 top's own | 27,713 and 11,508 at synthesis | 018 |
| Testbench | all runs pass; mutants 85% and 70%; coverage 90% lines and branches | top bench 16 of 16 and partition bench 8 of 8 on the RTL and at gate level; mutants 29 of 30 (partition) and 30 of 30 (top), control 18 of 20 at both levels; coverage 98.8% lines and 97.7% branches (partition), 99.8% and 99.3% (top) | 018 |
| Scan | full scan, chains stitched by location, shift simulation | 8 chains at each level; shift simulation of 5,882 bits (partition) and 47,172 bits (top) without a mismatch | 018 |

## What is open

Release 1.2 closes the ECO's row `eco_clock_transition`: run 031 signs off a layout that meets the clock transition limit on every clock pin and the data slew limit on every data pin.
`signoff/pending` holds one row, `clock_pin_transition`, a fault of the sign-off command: its electrical check holds the pins of both clock networks to the 90 ps data limit, although every mode's SDC sets the grade's 55 ps on the clock path.
The project's `clock-transition` check stands in, and it passes at SS, TT and FF on release 1.1, and `clock-transition-eco1` on release 1.2.
Tried again in run 026 with the command's version 1.6d: electrical still gives one slew item a mode and corner against 0.09 ns, and it passed the ECO while `clock-transition-eco1` read 63.1 ps on a clock pin; tried again in run 027 with the same version, with the same result; in run 031 (version 1.6d) electrical again gives one slew item a mode and corner, against 0.09 ns.
These also remain, each with its reason in the release notes:

- Timing through the SRAMs, their power and IR share and their layout rest on typical-only abstracts, so those figures are estimates. The command adds a macro's stated power to its Liberty power rather than replacing it, so the drop is taken above the specification's macro figures.
- Surviving mutants: `mpre_residual.sv` lines 594 and 601 and `mpre_bs_buffers.sv` lines 336 and 342 are shown equivalent to the RTL only for 20 cycles from a start of zeros or from reset (`make mutant-proofs` and `make mutant-miters`), not by a full proof. `mpre_parser.sv` line 373 acts only on a record of an unknown type, whose output the specification leaves undefined, so no test can settle it.
- The ECO stage's repair round 3 puts its cells at the spine's east mouth, where its route takes 16 nets about 190 um round or does not close, and is taken back each time; the stage keeps round 2's layout, and the round costs about half of the stage's 62 minutes (run 030).
- The ECO stage's own timer reads setup about 28 ps worse than sign-off (-8.6 ps against +19.0 ps in run 030), so the stage does not stop on its own reading.
- Release 1.2's commit holds run 026's ECO figures in `runs/signoff.csv`, which run 031's lie within; the record run of the released layout (run 032) came after the release run, and later runs compare with its figures.
- The scan input leg runs from `scan_in` on the west edge to `u_pass0` in the east column, because the partitions keep the RTL's series. It meets its functional budget of 500 ps with +57.3 ps at SS.

## Building the views

`make signoff` builds both levels from the committed scripts and signs them off; `make handoff RUN=NAME` then writes the hand-off views of those layouts into `build/handoff` with a manifest (file, size, checksum, commit and run), and `make handoff-checks-fails` shows each of its checks refusing a bad copy.
The views are listed in doc/integration.rst (Hand-off views), which also says which figures are estimates.

## Using the repository

You need the installed `signoff` command, which is the project's sign-off, and the tools that tools/README.rst lists with their versions and the steps they run.
OpenROAD-flow-scripts is expected in `$FLOW_HOME` with its ASAP7 platform.

| Command | What it does |
|---|---|
| `make test` | the CI checks: model self-test, testbench, coverage and mutants through `signoff` for the release design and the ECO's patched copy, the bounded checks of two surviving mutants, the partition's flow through global placement with its checks, the top through placement, equivalence of the placed partition, and `signoff run --early` on both levels |
| `make route-pass`, `make route-top` | each level from synthesis to GDS, stage by stage, each stage keyed on the content of its inputs |
| `make eco-source`, `make route-top-eco` | the patched copy of the sources in `build/eco1`, and the top's ECO on release 1.1's routed top into `build/inlet_mpre_eco1` |
| `make release-layouts` | checks that the rebuilt routed DEFs of both levels equal release 1.1's (run 018) |
| `make signoff` | both levels to GDS and the top's ECO, `signoff run` on the partition, the top and the ECO, and the project's own checks on the release design and the ECO design; fails if any of them fails. `SIGNOFF_RELEASE=--release` applies the release bars, and `SIGNOFF_RECORD=--record`, in a run of its own, writes the figures that later runs are compared with to `runs/signoff.csv` |
| `make handoff` | the hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC and the grade script) in `build/handoff`, with their checks and a manifest, from the signed-off layouts (the partition's, and the top's ECO), which it never builds. `RUN=NAME` names the run in the manifest |
| `make pictures` | the layout pictures of both levels, and of the ECO's top with its new cells marked |
| `make mutant-miters` | the two-copy checks of the buffer mutants, kept out of `make test` because the two take about 7 minutes |
| `python3 -m model.trace --case basic --slice 0 --pass 0 --what steps` | the reference model's intermediate streams for one slice and pass |

The project's own checks, each with a `-fails` twin that must see it refuse a bad input:

| Target | Measures |
|---|---|
| `flat-timing`, `flat-clock` | both levels flat, the partitions by instance with their parasitics, at SS and FF in both modes, failing on any negative slack; insertion delay and skew over all registers |
| `clock-transition` | the worst transition on every pin of both clock networks, flat over both levels with extracted parasitics, at SS, TT and FF, by stage, against the grade's clock limit |
| `clock-layers-pass`, `clock-layers-top` | routed clock wire above the leaves on M5-M6 and M6-M7 |
| `slvt-share` | SLVT cells at each level and in all |
| `ir-sum` | static drop of both levels added up per rail |
| `power-sources-current` | the top's bump sources in `signoff/inlet_mpre_power.toml` against the points that its floorplan writes (`make power-sources` writes the table) |
| `scan-shift-pass`, `scan-shift-top` | a pattern through every chain of the routed netlist |
| `four-state-pass`, `four-state-top` | control outputs known after reset, from an unknown start |
| `check-floorplan-pass-final`, `check-floorplan-top-final` | utilization, channels, spine, pin sides, macro orientation, chains and layers of the routed layouts |
| `mutant-proofs` | the surviving mutants of `mpre_residual.sv` lines 594 and 601, each compared with the RTL's expression over every input sequence of 20 cycles from a start of zeros (a bounded check, not a full proof) |
| `mutant-lemmas-buffers` | the two facts on which the surviving mutants of `mpre_bs_buffers.sv` lines 336 and 342 leave the output alone (no write into a finished buffer, a held preload belongs to a finished buffer), on the packer and buffers over every input sequence of 20 cycles from reset under the encoder's chunk rules (bounded, and not a comparison of the mutants) |
| `mutant-miters` | the same two mutants, each in a copy of the packer and buffers set beside the RTL's, with every output compared in every cycle over every input sequence of 20 cycles from reset under the encoder's chunk rules (bounded, not a full proof) |
| `handoff-checks` | the hand-off views: the partition merged into the top's GDS, the top abstract's pins and supply, and each level's models across the corners and without a driving cell |
| `handoff-gate-fails` | the sign-off gate of `make handoff`, which refuses unless the whole sign-off runs of the partition and of the ECO's top both hold the verdict PASS |

CI runs `.ci/run`, which installs what it needs and calls `make test`; a dry run of 3be3ee1 from a clean clone with an empty HOME passed in 23 minutes; later commits change run records, documents and the ECO's rows of `runs/signoff.csv`.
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
| `eco/` | the RTL and test patches of the top's ECO, which make applies to a copy |
| `tools/` | everything that names the team's tools |
| `runs/` | run table and run records |
