INLET-MPRE release notes
========================

Release 1.2, in progress
------------------------

Release 1.2 is not made yet.
Its change is a functional ECO of the top that makes a malformed slice leave as a rejected descriptor (status 3) and disturb no other slice (INLET-MPRE specification, Malformed slices).
The RTL and the tests are done and pass on the patched RTL (run 020), and the ECO's layout passes the sign-off command's checks in its record run (run 022) but for ``levels``, whose partition report in that build judged an earlier GDS; one project check, the clock layer check, fails on it.
A release run at commit 895b196 (run 024), with a step that routed the clock trunk again at the spine's east mouth, gave SIGNOFF PASS at both base levels and SIGNOFF FAIL on the ECO, so release 1.2 is not made and release 1.1 stays the signed-off release.

Changes so far
~~~~~~~~~~~~~~

* The top's ingress judges every record, closes a faulty slice itself with an end-of-slice record made by rewriting 31 bits of the store word, drops the rest to ``rec_tlast`` and sends the slice's verdict into a 64-entry queue beside it. The selector sends a rejected slice as its descriptor alone and releases every pass's buffer. The passes are not changed, because no faulty record reaches them. Release 1.1 sent such slices as coded data, could merge a slice into the next one's buffer and could hold the last descriptor back until a core reset (E1 to E4, run 019).
* The change is a patch in ``eco/inlet_mpre_eco1`` that make applies to a copy (``make eco-source``), and the frozen design's RTL, testbench and scripts are as they were: ``make route-top`` rebuilds release 1.1's routed DEFs byte for byte (``release-layouts``).
* The ECO stage (``make route-top-eco``) copies the changed cones into release 1.1's routed top, with no start cell moved and the clock tree kept but for new sinks (frozen check passed on trial 4 of run 020).
* The patched testbench adds cases for every fault kind, E1 to E4, back-to-back rejections, faults at record 511, each reset in the middle of a rejected slice and a mixed sustained run. On the patched RTL it passes 16 of 16 items, coverage is 99.78% of lines and 99.36% of branches, and mutants are caught 30 of 30 and 18 of 20 (run 020). slice_overrun_cycles is 0 over the good slices of the mixed run.
* The design review has rows E1 to E5 and F1 to F13 from the review of the mechanism.
* The ECO stage's timer now reads the routed wires (the extraction is handed to it), where it had read pin loads only; with that its repairs see the copied cones' long new wires (run 021).
* The stage closes its route: the router's mending step and further calls take its last markers, new cells fill the spine's last 32.4 um before the east mouth to at most 25%, the four new nets that cross the die keep to M4 and M5, and a later repair round whose route does not close is taken back (run 021, trials 6 to 12).
* On trial 12 the sign-off command's frozen, routing, parasitics and slack checks pass: setup +20.3 ps at SS, hold +17.9 ps at FF, so the pop across the die meets. Flat timing gives +16.4 ps and +11.6 ps, insertion delay 578.1 ps, skew 40.6 ps, and the worst clock pin 49.4 ps (run 021).
* The stage balances the scan chains: each new flop takes the nearest free leaf, and joins, in west-to-east order, the nearest own flop with the same clock pin behind it in a chain under its even share of all own flops, which leaves 472 to 473 own flops a chain (461 to 514 before), and the floorplan check passes (run 022).
* New nets whose loads lie over 200 um from their drivers get a BUFx6f beside the driver and one every 100 um, on M4 and M5 (26 repeaters on 4 nets); the first route's setup went from -1,319.2 to -749.6 ps in the stage's timer, where the repairs had left the verdict across the die behind 20 small buffers (run 022).
* Start nets whose pins changed, or that miss a limit after a route, are open to the repairs, which mends the hold of new flops whose scan predecessor is a start flop on another leaf; a round repairs setup or hold only while it misses, a later round gets one mending step, and once timing is met the last limit misses are mended by giving the ECO's own drivers a larger cell in place (run 022).
* The ECO's configuration has its targets: at most 3,300 cells added and 6,700 nets rerouted, derived from the patch's 925 cells and the nets whose pins the stage changes. The record run (run 022) passes every check of ``signoff/inlet_mpre_eco1.toml`` but ``levels``: setup +25.1 ps at SS, hold +17.9 ps at FF, electrical with no pin over its limit, goals with 2,092 cells added and 5,829 nets rerouted, and equivalence, LVS, DRC, gate-level simulation and IR on the ECO's layout; its figures are in ``runs/signoff.csv``.
* Own checks on the ECO design in run 022: flat timing +13.9 ps and +11.6 ps, insertion delay 577.7 ps and skew 40.7 ps, worst clock pin 51.7 ps, SLVT share 5.72%, IR 0.80%, scan shift of 47,263 bits, four-state, floorplan and the frozen table pass.
* ``make handoff`` writes the top's views from the ECO's layout, and ``make pictures`` draws the ECO's top with its new cells marked.
* The top's sign-off configuration shares its settings with the ECO's (``signoff/inlet_mpre_common.toml``).
* The router's own commands that the stage called directly (trials, layer rules) go through the route procedures in ``tools/``, and the stage reports the clock nets whose wires its routes moved (67 of 593) and the nets that miss their routing rules (runs 023 and 024).

What is open
~~~~~~~~~~~~

* The clock layer check fails on the ECO design: the ECO's routes push 0.176 um of ``clock_trunk_net_9`` onto M5 at the spine's east mouth (x 626 um). Routing it again ahead of its 104 neighbours there left 37 violations (run 022, trial 18); keeping the ECO's new nets at the mouth off M6 and M7 left a short between two start nets on M6 there (trial 19). A step after the stage that routed it again ahead of the 140 signal nets in a fixed box at the mouth closed its route and kept the trunk on its layers (run 023), but in the release run those nets' new routes missed setup by 219 ps and the slew limit on 21 pins at SS (run 024), so the step is out of the flow again. ``signoff/pending`` row ``eco_layout``.
* The ECO's recorded figures must be written again: run 022 recorded 7.6 mW of power for the ECO's top, where run 024 and the base top read about 155 mW, and run 024's record check failed on it.
* In run 024 ``levels`` passed on the ECO, the partition having been signed off in the same build first.
* In run 024 ``make handoff`` wrote views of the failed ECO layout (not kept), since it checked only that its inputs existed; it now refuses unless the partition's and the ECO's sign-off reports both hold PASS, and ``handoff-gate-fails`` sees it refuse a failed report.
* The stage's own timer reads setup about 32 ps worse than the sign-off command on the same layout (-7.0 ps against +25.1 ps in run 022), so the stage does not stop on its own reading, and its repairs are sensitive to small changes: trial 14's new chaining and repair rules took round 2 from +6.2 to -204.3 ps.
* The surviving mutant at ``mpre_parser.sv`` line 373 acts only on a record of an unknown type, which the ECO's ingress no longer lets reach a pass, so it can change no output of the ECO design. It still survives in the partition's own draw, which the ECO does not change.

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
