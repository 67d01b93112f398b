Run 029: ECO stage trial 36 (2b57f60)
=====================================

``make route-top-eco`` ran the stage of 2b57f60 in the main build folder at eight threads, from 03:21, on release 1.1's routed top.
It ran 78 minutes to its layout, which was judged with ``signoff run signoff/inlet_mpre_eco1.toml --only parasitics,electrical,slack --out build/signoff/eco-36 -j 14`` and ``make clock-transition-eco1 ECO_SIGNOFF_DIR=build/signoff/eco-36``; the whole sign-off was not run.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 2 pins over; worst eco1_u_selector._1253_/E 0.09302 ns (at most 0.09), load_slew16929/A 0.09269 ns (at most 0.09)
   PASS  slack        36 of 36 items passed      (setup +15.8 ps at SS, hold +17.9 ps at FF)
   clock-transition: worst 52.0 ps at SS at clock_gate_root_east/A (clk gate root, limit 55 ps); over the limit SS 0, TT 0, FF 0

The stage's own timer ended at -11.1 ps with 3 limit misses, and it reported ``net17882`` off its routing rule's layers; the [frozen] table written from its listing is the same as before (796 removed cells, 86 new sinks).

What it showed
--------------

The stage took trial 34's steps up to repair round 2, whose route closed after one relief step.
The detour step then took up the same three nets as release run 028 and routed them again globally and in detail; the detailed route left three violations, and the next relief step's route closed, so the nets' new guides served.
Round 2 ended at -8.6 ps of setup in the stage's timer with 4 limit misses (trial 34: -7.6 ps and 7).

.. code-block:: text

   repair round 2: 3 nets routed far off their guides, routed again globally and in detail with 592.2 um of blockage taken away: net1584 (249.4 um), net17901 (128.4 um), net17903 (129.0 um)
   repair round 2: worst setup -8.6 ps, worst hold 17.9 ps, 4 limit misses
   repair round 3: detailed route leaves 0 violations
   repair round 3: 16 nets routed far off their guides, routed again globally and in detail with 505.5 um of blockage taken away: _3460_ (240.9 um), net1584 (243.4 um), net1875 (239.4 um), ...
   repair round 3: a further detailed route leaves 22 violations
   repair round 3 taken back, so the repairs end with round 2's layout
   sizing: detailed route leaves 4 violations
   sizing: keep-outs cut back within 3 um of the 4 markers, 2.2 um of blockage taken away
   final: worst setup -11.1 ps, worst hold 17.9 ps, 3 limit misses

Round 3's route of 19 new cells closed at once, but took 16 nets at the spine's east mouth (x 620 to 680 um, y 88 to 94 um) round by about 190 um each: on the start layout the same nets are 43 to 57 um long, with guides as long.
``net1584`` went round again after its route in round 2.
The blockages along the trunk and the tree's upper nets there leave too few M6 tracks, and the router finds room only far away, so relief at markers alone does not serve this spot: the route closes, and only the nets' lengths show it.
Routing the 16 nets again left 22 violations after three relief steps, and the round was taken back.

What follows
------------

The layout meets the clock transition limit on every clock pin and meets setup and hold, but two data pins miss 90 ps by 3 ps at SS, so it is not signed off.
The spine's east mouth needs its own answer before the stage is run again: blockages that leave the mouth's M6 tracks to the signal nets where the trunk crosses it (and a clock transition check of what that costs the trunk), or the ECO's new cells and repairs kept out of the mouth, whose last 32.4 um the stage already fills to 25% at most.
