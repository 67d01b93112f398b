Run 026: record run of the held-clock ECO, clock transition missed
==================================================================

``make signoff SIGNOFF_RECORD=--record`` ran at commit 3784c58 in a build folder made on this machine the same day from the committed files (the base layouts of run 025, which ``release-layouts`` found equal to run 018's), with the flow at eight threads and sign-off at eight.
The ECO stage ran again from its committed script and wrote the layout of run 025's trial 25 (2,665 cells added, 796 removed, 3,930 nets rerouted; routed DEF sha256 a89ffcd9...).
The figures went to ``runs/signoff.csv`` in 33db85e.
The run took 1 hour 42 minutes to the end of the ECO's sign-off: the ECO stage 20 minutes, the partition's sign-off 14, the base top's 36 and the ECO's 35 (its mutants alone 29).

Sign-off verdicts
-----------------

.. code-block:: text

   SIGNOFF PASS mpre_pass: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS inlet_mpre: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS inlet_mpre_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

   signoff: not passed: clock-transition-eco1

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Base top
     - ECO
   * - Setup at SS
     - +53.0 ps
     - +28.6 ps
     - +30.1 ps
   * - Hold at FF
     - +11.0 ps
     - +17.9 ps
     - +17.2 ps
   * - Power (with the IR table's macro figures)
     - 24.42 mW
     - 101.49 mW
     - 101.65 mW
   * - IR drop, VDD and VSS
     - 0.404%, 0.318%
     - 1.049%, 1.049%
     - 1.059%, 1.051%

The ECO's goals pass with 2,665 cells added (at most 3,500) and 6,042 nets rerouted (at most 7,900), frozen passes with its 796 removed cells and 86 new sinks, equivalence proves 3,777 registers and 116 outputs, and the bench, gate-level simulation, coverage (99.78% and 99.36%) and mutants (30 of 30, control 18 of 20) pass on the patched RTL and netlist.
The lock check passed on all three configurations.

Own checks
----------

Every own check passed on the base levels and on the ECO but ``clock-transition-eco1``: flat timing on the ECO +32.4 ps at SS and +11.6 ps at FF, clock layers 0.000 um outside M6-M7 on 360 nets, SLVT 5.98%, IR added up 1.463% (VDD), scan shift of 47,247 bits, four-state, the floorplan check, ``eco-frozen-current`` and ``power-sources-current``.

.. code-block:: text

   clock-transition: worst 63.1 ps at SS at clock_gate_root_east/A (clk gate root, limit 55 ps); over the limit SS 6, TT 2, FF 2

   63.1  55  clk  gate root  clock_gate_root_east/A              net clock_trunk_net_9           driven by clock_trunk_9/Y
   62.1  55  clk  pad        clock_pad_root_east_shared_11230/A  net clock_trunk_net_9           driven by clock_trunk_9/Y
   60.1  55  clk  tree       clkbuf_2_0__f_clock_local_3/A       net clknet_1_0_0_clock_local_3  driven by clkbuf_1_0_0_clock_local_3/Y
   60.1  55  clk  tree       clkbuf_leaf_0_clock_local_0/A       net clknet_0_clock_local_0      driven by clkbuf_0_clock_local_0/Y

The held nets' wires are the start layout's, but their neighbours are not.
The router keeps only the layer's own spacing from special wiring, so the new wires ran as close as 32 nm to nets whose non-default rules ask for 160 nm (``clock_trunk``, M6 and M7) or 64 nm (``CTS_NDR_0``); sign-off's routing check notes that it holds such nets to the LEF's spacing, so only the coupling showed it.
Run 022's layout, whose routes moved the trunk, read 51.7 ps on this check.

Trials on keeping the rule's spacing
------------------------------------

Two trials of the stage (8 threads, on the same start) tried to keep new wires at each held net's non-default spacing; both stopped at the first route, and neither is in the flow.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change to the hold
     - First route
   * - 26
     - each held box on a layer with a wider rule grown by the rule's spacing less the layer's (128 nm on M6 and M7 for ``clock_trunk``, 16 to 32 nm for ``CTS_NDR_0``)
     - 4,949 violations: 3,979 width table (the grown boxes take widths that M6 and M7 do not allow), 578 metal spacing between held nets and to VSS, 305 rect only
   * - 27
     - the boxes as drawn, with blockages along both sides of each such segment from the layer's spacing out to the rule's
     - 6,981 violations: 5,268 end-of-line keep-out and 698 shorts between the blockages and the held nets' own wires (``clock_trunk_net_7``, ``_4``, ``_9``)

Trial 28 took trial 25's routed ECO instead (a scratch session at 4 threads, not a stage): it found the 960 signal nets with wire on a layer within a clock net's rule spacing of that net's wire (70 of them beside ``clock_trunk_net_9``, 73 beside ``clknet_0_clock_local_0``), took up their wires and routed them again with the clock nets as regular wires under their rules.
The route ended with 5 violations; no clock net left its layers, and every clock pin met 55 ps at SS in that session's timer (``clock_gate_root_east/A`` had read 59.3 ps there), but 15 data pins missed the slew limit against 9 before, setup moved from +11.3 to +16.1 ps, and one start net (``net17326``) left its routing rule's layers.
Trial 29 put that step into the stage after the start nets' round (the clock nets regular in that one route, then one repair round as a trial): the route closed with 0 violations, 394 of the 960 nets were still within a rule's spacing afterwards, the clock layer check passed, and sign-off's slack passed (+29.3 ps at SS, +17.9 ps at FF), but ``clock-transition-eco1`` still read 57.7 ps at SS on ``clock_gate_root_east/A`` (2 pins over at SS, 1 at TT), and electrical failed with 10 pins over at SS, worst ``eco1_u_cmd_stage0._027_/B`` at 300 ps, on nets that the step had taken round.
It is not in the flow.
What remains to try is a hold whose blockages leave out every held shape with its end-of-line and spacing zones, so that new wires keep the rules' spacing from the first route on.

What follows
------------

A release run started at 33db85e from a clone beside the locked limits was stopped during the partition's sign-off once this check had failed, since its layouts are the same; it is not a run of its own.
``signoff/pending`` row ``eco_clock_transition`` holds the miss, with 63.1 ps against 55 ps.
Release 1.2 is not made, and release 1.1 stays the signed-off release.
