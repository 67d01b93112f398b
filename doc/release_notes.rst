INLET-MPRE release notes
========================

Release 1.2
-----------

Release 1.2 of INLET-MPRE is commit 2f5babb.
It is a functional ECO of the top on release 1.1's routed layout: a malformed slice leaves as its descriptor beat alone with status 3 (rejected), sets RECORD_ERROR and leaves every other slice as it would be without it (INLET-MPRE specification, Malformed slices).
Its release run, run 031, built every layout in a clean clone beside the locked limits whose build folder began empty, with ``make signoff SIGNOFF_RELEASE=--release``, and wrote the hand-off views with ``make handoff RUN=031``.
The partition (29 checks), the base top (30) and the ECO of the top (31) each give SIGNOFF PASS under the release bars, and every project check passes on the release design and on the ECO design, ``clock-transition-eco1`` among them.
``signoff/pending`` holds one row, whose reason starts with 'tool:' (Known limitations below).
The README gives the run's figures against the targets.

Changes since release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

* The top's ingress judges every record against the slice rules, closes a faulty slice itself with an end-of-slice record, drops its later records to ``rec_tlast`` and queues the slice's verdict. The selector sends a rejected slice as its descriptor alone and releases every pass's buffer. Release 1.1 sent such slices as coded data, could merge a slice into the next one's buffer and could hold the last descriptor back until a core reset (E1 to E4, run 019). The partitions are not changed, because no faulty record reaches them.
* In a slice whose header does not enable WPP, the ingress clears value bits 1 and 2 of each end of CTU element after judging the record. Release 1.1's passes coded end_of_subset_one_bit and started a new substream for value bit 1 in any slice, so such a slice did not decode (run 025).
* The ingress reads CTRL.ENABLE directly, so that a slice offered during a core reset is held while ENABLE reads 0. Release 1.1 accepted it, because its copy of ENABLE came out of reset at 1 (run 025).
* The RTL and test changes are patches in ``eco/inlet_mpre_eco1`` that make applies to a copy (``make eco-source``). The frozen design's RTL, testbench and scripts are as they were, and ``make route-pass route-top`` rebuilds release 1.1's routed DEFs byte for byte (``release-layouts``, runs 025 and 026).
* The patched testbench adds a case for every fault kind, E1 to E4, back-to-back rejections, faults at record 511, each reset in the middle of a rejected slice, a mixed sustained run (slice_overrun_cycles 0 over its good slices), end of CTU bits with and without WPP (``ctu_end_bits``) and ENABLE cleared across a core reset. The last two fail on the patch before their mends (run 025). Bench, coverage (99.78% of lines, 99.36% of branches) and mutants (30 of 30, control 18 of 20) pass on the patched RTL, and the bench and gate-level simulation pass on the ECO's netlist (run 026).
* The ECO stage (``make route-top-eco``) copies the changed registers' cones into release 1.1's routed top with no start cell moved, balances the scan chains (472 to 473 own flops a chain), clocks the new flops from the existing leaves, puts repeaters on nets that cross the die and repairs on extracted parasitics. It holds the 360 clock nets above the leaves as drawn while it routes, so the clock network's wires and layers are the start layout's (runs 025 and 026), and blocks the tracks beside them that their non-default rules keep free (160 nm for the trunk on M6 and M7), giving way only where a route does not close or takes a net far off its guides (runs 027 to 029). The last limit misses' drivers take their own cell in SLVT, which keeps their pins and wires, before any larger size (run 030); release run 024's step that routed the trunk again afterwards stays in ``flow/retired``.
* The ECO's configuration keeps the top's locked limits, a [frozen] table with its 796 removed cells and 86 new sinks, and its own targets of at most 3,500 cells added and 7,900 nets rerouted, derived from the patch's 981 cells (run 025). Run 026 reads 2,665 and 6,042.
* Static IR is run on the specification's basis at both levels: each partition SRAM and each record store at its stated power over its Liberty power (the command adds, and cannot replace), each partition at 11.0 mW at the top, and the top fed at its bumps on a 50 um pitch. The drops add up to 1.45% on VDD and 1.37% on VSS for release 1.1's layouts and 1.46% for the ECO (run 026), where release 1.1's figures had fed the top over every M9 strap.
* ``make handoff`` refuses unless the partition's and the ECO's whole sign-off reports hold PASS (``handoff-gate-fails``).
* Run 031 signs off the ECO's layout at setup +19.0 ps at SS and hold +17.9 ps at FF (flat +19.1 ps and +11.6 ps), every clock pin at most 49.7 ps and every data pin at most 87.2 ps at SS, 2,225 cells added and 796 removed, static IR 1.467% over both levels on VDD.
* The documents state that the output sets a slice's interval at up to the earlier slice's beat count plus 9 cycles, and what a read after a write to STATUS or COUNTER_CLEAR returns; they also state the per-record broadcast bound, the tie between passes that share an offset, that the end-of-slice row-end fault holds with or without WPP, a forced luma block without a base level, when a write of 0 to ENABLE acts, a read after a write, how soon core events reach their registers, and the reset edge of the partitions.

Known limitations
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure in run 031
     - Reason
   * - Sign-off command's clock transition limit
     - ``signoff/pending`` row ``clock_pin_transition``
     - The command's electrical check holds clock-network pins to the 90 ps data limit, not to the grade's 55 ps set in the SDC. ``clock-transition`` and ``clock-transition-eco1`` stand in and pass at SS, TT and FF (49.7 ps worst on the ECO).
   * - ECO repair round 3
     - taken back; the stage keeps round 2's layout
     - Its cells land at the spine's east mouth, where the blockages along the trunk and the tree's upper nets leave few M6 tracks, and its route took 16 nets about 190 um round and then did not close (runs 029 and 030). The round costs about half of the stage's 62 minutes. Setup is met without it (+19.0 ps at SS).
   * - Held clock nets' rule spacing on M1 to M3
     - not kept by the stage
     - The blockages cover M4 to M7, since blockages on M1 to M3 would take pin access. ``clock-transition-eco1`` judges the result.
   * - Stage timer
     - -8.6 ps of setup against sign-off's +19.0 ps
     - The stage's own extraction and timing read setup about 28 ps worse than sign-off, so the stage does not stop on its own reading.
   * - Recorded figures
     - ``runs/signoff.csv`` holds run 026's ECO figures
     - Run 031's figures lie within the record check's bars of them (setup +19.0 ps against +30.1 ps, within 2% of the period; cell area 3,679.5 against 3,716.3 um2). The record run of the released layout, run 032, came after the release run, so its figures are in the commits after 2f5babb.
   * - Detour bound
     - a wire over twice its guides' span plus 20 um, reaching over 20 um beyond them
     - Set by reasoning from three nets, not derived.
   * - Surviving mutant ``mpre_parser.sv`` line 373
     - survives in the partition's draw
     - It acts only on a record of an unknown type, which the ECO's ingress no longer lets reach a pass, so it can change no output of the ECO design.

Release 1.1
-----------

Release 1.1 of INLET-MPRE is commit 1bde3bd.
Its release run, run 018, built both levels from a clean checkout with ``make signoff SIGNOFF_RELEASE=--release`` and wrote the hand-off views with ``make handoff RUN=018``.
Both levels give SIGNOFF PASS under the release bars, the partition with 29 checks and the top with 30, and every one of the project's own checks passes, ``clock-transition`` among them.
``signoff/pending`` holds one project row, whose reason starts with 'tool:' (Known limitations below).
The README gives the run's figures against the targets.

Changes since release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

* Every pin of both clock networks now meets the long-life grade's 55 ps clock transition, at SS, TT and FF, and not only the register clock pins. Release 1.0 reached 78.3 ps at SS on ``clock_root_west/A``. The trunk's repeaters stand at most 90 um apart, a reach that the specification derives from the limit and sign-off's extracted wire, the east block's roots hang on the trunk's last net, the store channel's roots are fed through a repeater, any tree wire above the leaves longer than 75 um gets a repeater, and the trunk is routed at the least width with 0.16 um spacing (run 016). In run 018 the worst clock pin reads 49.8 ps at SS (``clock_trunk_8/A``), and flat ``clk`` insertion delay and skew read 576.0 ps and 38.9 ps.
* A project check, ``clock-transition``, measures every clock pin of both levels flat with extracted parasitics at SS, TT and FF against the grade's limit, with the stage that made each worst pin. The sign-off command's electrical check holds these pins to the 90 ps data limit, which ``signoff/pending`` lists as a fault of the command, and ``clock-transition`` stands in. On release 1.0's layouts it fails on nine pins at each corner (run 016).
* The scan chains are stitched again: the top's own flip-flops follow the partitions from west to east and end beside ``scan_out`` on the east edge. The partitions keep the RTL's series, because any other order changes a partition input that the equivalence checks compare. Both functional-mode setup false paths on the scan ports are removed, so both legs are timed at 40% of the period. The input leg, from ``scan_in`` on the west edge to ``u_pass0`` in the east column, still crosses the die and meets its budget (+57.3 ps at SS from ``scan_in[6]``).
* ``flat-timing`` fails when any mode and corner has a negative setup or hold slack, and it ends with the worst of each over all modes and corners. Its ``-fails`` twin also times the layout against a ``clk`` period 100 ps short.
* The top's handover and commit-budget assertions wait until the core reset pin has first been low, so that ``reset_both`` runs from a random start with its seed printed, as the other reset runs do. This is an assertion-only change after the RTL freeze: with release 1.0's constraints the top's synthesized netlist is byte-identical before and after it, and the sign-off command's register check passes. The release's top netlist has 15 cells fewer than release 1.0's, because synthesis reads the functional SDC, which lost the scan exceptions.
* The ``drain_overlap`` case drains a 222-beat slice, so that the mutant of ``mpre_packer.sv`` line 52 misses the coding bound by 166 cycles instead of 6.
* Bounded checks for the surviving mutants of ``mpre_residual.sv`` lines 594 and 601 run in ``make test`` (``make mutant-proofs``). Two-copy bounded miters of the surviving mutants of ``mpre_bs_buffers.sv`` lines 336 and 342 against the RTL, with every output compared in every cycle for 20 cycles from reset, run outside it (``make mutant-miters``, about 7 minutes), and a bounded check of the two facts that the buffers' argument rests on runs in ``make test``. Each has a ``-fails`` twin that a mutation of the same line fails. No test can kill these four mutants, and none of the checks is a full proof.
* Tool message patterns moved into the tools' make include, the repairs hold the clock cells through one shared procedure, and the clock-layer reroute takes its layers from the grade.

Known limitations
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure in run 018
     - Reason
   * - Sign-off command's clock transition limit
     - ``signoff/pending`` row ``clock_pin_transition``
     - The command's electrical check holds clock-network pins to the 90 ps data limit, not to the grade's 55 ps set in the SDC. ``clock-transition`` stands in and passes at SS, TT and FF.
   * - Surviving mutants
     - partition 29 of 30 and 18 of 20 control mutants, top 30 of 30 and 18 of 20 (bars 85% and 70%)
     - ``mpre_residual.sv`` lines 594 and 601 and ``mpre_bs_buffers.sv`` lines 336 and 342 change no output by reasoning, and the bounded checks find no difference within 20 cycles. Two-copy runs of the residual coder did not finish under a full prover, so no full proof is committed. ``mpre_parser.sv`` line 373 acts only on a record of an unknown type, whose output the specification leaves undefined, so no test can settle it.
   * - Scan input leg
     - +57.3 ps at SS from ``scan_in[6]`` to ``u_pass0``
     - The partitions keep the RTL's series from ``u_pass0`` to ``u_pass7``, because any other order changes partition inputs that the equivalence and register checks compare, so the leg from the west edge crosses the die to the east column. Starting the series at ``u_pass7`` would need an RTL change.
   * - Clock-layer reroute
     - 2 nets routed again ahead of 374 neighbours, 0 um of clock wire off its layers
     - The router leaves a few clock nets off their layers in each layout, and which ones depends on the layout. The step reroutes whatever the router lists, and the clock-layer check judges the result.
   * - Reset assertion flag
     - ``core_reset_seen`` in the top's RTL, for assertions only
     - A run that never pulls ``rst_n`` low would judge none of the three handover and commit-budget assertions. Every testbench run resets.

Release 1.0
-----------

Release 1.0 of INLET-MPRE is commit b58a925.
Its release run, run 015, built both levels from a clean checkout with ``make signoff SIGNOFF_RELEASE=--release`` and wrote the hand-off views with ``make handoff``.
Both levels give SIGNOFF PASS under the release bars, the partition with 29 checks and the top with 30, and every one of the project's own checks passes.
The README gives the run's figures against the targets, and the integration notes (INLET-MPRE integration notes) give the views and how to use them.

Changes since the closure run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The closure run (run 013) was made at ef50846.
These changes to the layout and its views followed, each with its reason in its commit:

* The top's tree stage prices M6 and M7 clock wire at the resistance that sign-off's extraction gives the routed trunk, and the trunk gets a 0.16-um rule from the layers' width table once the pads are placed. The earlier double-width rule was drawn at the least width, and the pads were sized for a trunk of half its real resistance. The flat insertion delay of ``clk`` went from 633.5 ps to 592.1 ps and its skew from 112.2 ps to 47.9 ps.
* A pad is added only while its group is more than one pad's delay early, so that no group ends later than the latest one.
* The top's route stage routes again the clock nets above the leaves that the router left off M6 and M7, ahead of their M6 and M7 neighbours (run 014). The release candidate had 0.176 um of such wire on one net, and the release has none.
* The partition's timing views are written with the long-life grade applied, so that their setup and hold arcs carry the derated paths inside the partition. Before, only flat timing covered those paths at the grade.
* Each flow stage is keyed on its inputs' paths relative to the work tree, so that a build folder keeps its keys in another checkout.
* ``make handoff`` writes every hand-off view with checks and a manifest.
* The testbench gained reset phases for every clause of the requirements on resets, counts that show where AXI4-Lite requests meet, a case in which a pass drains during another slice's coding, and a check of the output fields while the core reset holds the ports.

The RTL is unchanged since the closure run.

Known limitations
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure in run 015
     - Reason
   * - Surviving mutants
     - partition 29 of 30 and 18 of 20 control mutants, top 30 of 30 and 18 of 20 (bars 85% and 70%)
     - ``mpre_bs_buffers.sv`` lines 336 and 342 (``preload_valid``): the preload is issued more or less often, but each read fetches word 0 of the oldest finished buffer, which is not written while it is finished, so the drained words do not change. ``mpre_residual.sv`` lines 594 and 601 (``block_start`` and ``enter_subblock`` of the residual sequencer): no test kills them and no proof in the repository settles them. ``mpre_parser.sv`` line 373 acts only on a record of an unknown type, whose output the specification leaves undefined, so no test can settle it.
   * - Clock root and trunk inputs
     - up to 78.3 ps at ``clock_root_west/A`` at SS in the flow's timer, worst pin of the whole top 87.8 ps (a data pin) in the sign-off command's electrical check
     - The sign-off command judges these pins against the 90 ps limit. They lie on the clock path ahead of the tree's buffers, so the grade's 55 ps clock limit may be read to apply to them. Register clock pins are at most 32.1 ps in the partition and 31.4 ps at the top in the sign-off command's figures.
   * - Scan setup exceptions in functional mode
     - setup not checked from ``scan_in`` or to ``scan_out``
     - ``scan_en`` low leaves every scan input unselected. The equivalence proof of the placed partition and the sign-off command's register check at both levels hold ``scan_en`` at 0 and find every register equal to the RTL, which reads no ``scan_in``. Nothing proves the exception to ``scan_out``, which the interface gives no functional use.
   * - Clock-layer reroute
     - 4 nets routed again ahead of 100 neighbours, 0 router violations
     - The router leaves a few clock nets off their layers in each layout, and which ones depends on the layout. The step reroutes whatever the router lists, and the clock-layer check judges the result, so a later layout can need another round.

Estimates
~~~~~~~~~

Every SRAM is a typical-only abstract without layout.
Timing through an SRAM at SS and FF, the SRAMs' share of power and IR drop, and the SRAMs in the GDS are therefore estimates.
The kit has one set of extraction rules, so one SPEF of each level serves all three corners.
