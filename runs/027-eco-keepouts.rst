Run 027: blockages that keep the clock rules' spacing in the ECO stage
=====================================================================

Run 026 left ``clock-transition-eco1`` at 63.1 ps at SS against 55 ps: the stage holds the 360 clock nets above the leaves as special wiring while it routes, and the router keeps only a layer's own spacing from special wiring, so new wires ran 32 nm from nets whose non-default rules ask for 160 nm (``clock_trunk``, M6 and M7) or 64 nm (``CTS_NDR_0``).
This run tried blockages beside the held wires (trials 30 to 35, ECO stage at eight threads unless stated, on release 1.1's routed top) and signed off the layout of trial 34 (commit a22754e) with ``signoff run signoff/inlet_mpre_eco1.toml -j 6 --record`` in the main build folder, with ``clock-transition-eco1`` run on its parasitics.

The blockages
-------------

On M4 to M7, each track beside a held segment that lies closer to it than its rule's spacing gets a blockage of the layer's width along the segment (two tracks each side for ``clock_trunk`` on M6 and M7, one for ``CTS_NDR_0``), and each blockage stops 0.1 um short of any other fixed shape within a spacing of it (special wiring and vias, ports, blocks on the layers they use).
On the start layout this gives 2,621 blockages (M6 1,437 over 7,278 um, M7 1,154 over 4,871 um, M5 30 over 4 um), made in about a second.
A scratch count of signal wire inside them reads 2 shapes of 2 nets on the start layout and 1,110 shapes of 375 nets on run 026's ECO layout.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Stage
     - Outcome
   * - 30
     - blockages for every held net's rule, no relief
     - first route 0 violations; repair round 1 left 13 violations at the spine's east mouth (x 643 to 645 um), and the stage stopped
   * - 31
     - blockages for ``clock_trunk`` alone (scratch, 6 threads), with and without relief
     - the first route left one short with ``u_pass7`` on M6, and the stage stopped; run 026 had also read 60.1 ps on tree pins of ``CTS_NDR_0`` nets, so this variant could not have met the check
   * - 32
     - trial 30 with relief: where a route does not close (up to 60 markers), the blockages within 3 um of each marker give way and the route goes on
     - repair round 1 closed after 46.8 um of relief at -40.1 ps (the stage's timer); round 2 left 87 violations and was taken back; final -37.3 ps with 27 limit misses
   * - 33
     - relief up to 400 markers
     - round 2 closed after 123.2 um of relief at -5.8 ps; round 3 left 112, closed after 96.4 um at -30.7 ps with 56 limit misses; stopped in round 4, since each round's fresh blockages met the wires that the earlier relief had let in and the router took them up again
   * - 34 (a22754e)
     - later routes leave the blockages out where earlier routes gave way
     - round 2 -7.6 ps after 51.1 um of relief, round 3 taken back, final -8.0 ps with 1 limit miss; signed off below
   * - 35 (f7b59f0, in the release clone)
     - a net whose wire is three times its pins' span and 20 um more is routed again
     - round 2 took ``net1584``, a start net of many pins routed 249 um, routed it again with 366.2 um of relief, was left with one violation that its single mending try did not mend, and was taken back; final -37.9 ps with 15 limit misses; stopped before sign-off

Sign-off of trial 34
--------------------

.. code-block:: text

   SIGNOFF FAIL inlet_mpre_eco1 (not signed off): 29 passed; failed: electrical; not applicable: antenna, rebuilt, faults, record
   fail slew/func/SS: 1 pins over; worst load_slew17993/A 0.1075 ns (at most 0.09)

   clock-transition: worst 49.7 ps at SS at clock_trunk_8/A (clk trunk, limit 55 ps); over the limit SS 0, TT 0, FF 0

Setup +19.7 ps at SS, hold +17.9 ps at FF, 2,227 cells added and 5,765 nets rerouted (goals 3,500 and 7,900), frozen with the same 796 removed cells and 86 new sinks, IR 1.063% of VDD, power 101.62 mW, and every other check passed, the bench, gate-level simulation, coverage and mutants among them.
``clock_gate_root_east/A`` reads 47.1 ps at SS (63.1 in run 026, 45.2 on release 1.1), the worst tree pin 49.4 ps, and the worst clock pin is the trunk's ``clock_trunk_8/A`` at 49.7 ps, as on release 1.1.
The scratch count finds 80 signal shapes of 52 nets inside the blockages, all where relief let them in.

The one electrical miss sits on ``net17906``, between two of the repairs' buffers 20 um apart (``load_slew17992`` to ``load_slew17993``): its global route's guides run straight on M2 and M3, but the router took it 181 um up M7 to the die's top edge and back, 211 um in all.
A scratch session that routed that net again alone gave 23.7 um.
``--record`` wrote the run's figures to ``runs/signoff.csv``; they were not committed, since the layout fails, and the file keeps run 026's figures (this run's setup and hold lie within the record check's bar of them).

What follows
------------

Commit e62a49b routes again, within the route's relief steps, a net whose wire is longer than twice its guides' span and 20 um more and reaches over 20 um beyond them (``net17901``, ``net17903`` and ``net17906`` on trial 34's layout, none on the start layout).
Run 028 is the release run that follows.
