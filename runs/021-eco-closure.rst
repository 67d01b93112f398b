Run 021: closing the top's ECO stage
====================================

This record covers the trials of the ECO stage (``make route-top-eco``, 8 threads) on commits e8140bf to 0caab77 (trial 12 ran the stage of 0caab77), all on the base layouts of run 018 rebuilt byte for byte in the same build folder.
Trial 12 is the first whose stage ends with a clean route; the sign-off command and the project's own checks were run on it in part (below). No whole sign-off, no record run and no release run were made.
Each trial reads the same patches (commit 2dcabad's ``eco/inlet_mpre_eco1``), copies the same cones (840 gates, 85 new flops, 162 endpoints reconnected, 692 cells swept) and places them with every start cell locked; the trials differ only in the stage's script.

What the stage's timer read
---------------------------

Until e8140bf the stage extracted its routes without handing them to the timer (``extract_parasitics`` without ``-for_timing``).
Its slacks then read only pin loads: the start layout gave setup +71.2 ps and hold -17.1 ps at SS, where the sign-off command gives +28.6 ps and +17.9 ps (run 018), and a repair round saw the global routes' estimates that its repairs leave behind.
With the extraction handed to the timer the start layout reads setup +16.7 ps and hold +17.9 ps, and the first detailed route of trial 10 reads setup -1,398.5 ps with 2,473 slew and load misses: the copied cones' long new wires, which trial 4's repair had not seen (run 020).
So the stage's own slacks in run 020 and in trial 6 below are not figures of the layout.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change to the stage
     - First detailed route
     - Repairs
   * - 6
     - the router's mending step, then a further call from its wires, for the last markers
     - 1 short on M6 at x 633 um, y 93 um, mended by the further call
     - on unannotated timing; stopped
   * - 7
     - extraction handed to the timer
     - 4 violations at x 633 um, left by two further calls ("more nets than tracks")
     - not reached
   * - 8
     - no new cell in the spine's last 32.4 um before its east mouth
     - 71 violations at x 627 um: the selector's new cells stood east of the mouth, and their inputs from ``u_result_stage0`` crossed it (175 nets across x 600 to 650 um against the start's 85)
     - not reached
   * - 9
     - new cells fill that stretch to 25% of its rows
     - east end clean; 1 short on M6 at x 102 um, y 97 um (the spine's west mouth), left by two further calls and by a further call with another seed and the two nets first
     - not reached
   * - 10
     - the four new nets that cross the die (``verdict_valid``, ``verdict_rejected``, the queue's head and its pop) kept to M4 and M5
     - 0 violations
     - round 1 added 1,212 cells (setup -183.8 ps), round 2 176 (setup +6.2 ps, 19 limit misses), round 3 24, whose route left 29 violations at x 633 um, over the 20 that the mending step then took
   * - 11
     - repair cells kept out of that stretch by a placement blockage while they are legalized
     - 0 violations
     - round 1's legalizing moved 148 cells over 12 rows, and its route left 662 violations round x 628 um; the change was taken back
   * - 12
     - trial 10, with the mending step and the further calls for up to 60 violations
     - 0 violations
     - rounds 1 and 2 as in trial 10 (stage's timer: setup +6.2 ps, hold +17.9 ps, 19 limit misses); round 3 left 29 violations, was taken back, tried again with its 24 cells kept out of the approach (641 violations) and taken back again, so the stage ended with round 2's layout

The stage of trial 12 took 21 minutes on 8 threads. Its listing (``build/inlet_mpre_eco1/eco_report.txt``):

.. code-block:: text

   start layout: worst setup 15.2 ps, worst hold 17.9 ps
   copied 840 gates of the changed cones
   made 85 new scan flops
   reconnected 162 endpoints
   removed 692 cells that drive nothing, with 0 registers bridged in their chains
   placed 925 new cells, no start cell moved
   clocked 85 new flops from 7 leaves
   4 new nets across more than 200 um kept to M4 and M5: eco1_n20 eco1_n21 eco1_n263 eco1_n4
   first route: detailed route leaves 0 violations
   first route: worst setup -1398.5 ps, worst hold -17.3 ps, 2473 limit misses
   repair round 1: repair added 1212 cells
   repair round 2: repair added 176 cells
   repair round 2: worst setup 6.2 ps, worst hold 17.9 ps, 19 limit misses
   repair round 3 taken back again, so the repairs end with round 2's layout
   antennas: 0 nets after 0 repair rounds
   summary: 2313 cells added (925 from the patch, 1388 by repair), 692 removed, 0 resized, 0 moved, 3532 nets rerouted, 85 new flops

``make eco-frozen`` wrote the [frozen] table from this listing (692 removed cells, 85 new clock sinks).
The stage of 9c60b9a, whose only change folds the two take-back blocks into one procedure, ran again and wrote the same routed DEF (sha256 034b166c...).

Sign-off of trial 12
--------------------

``signoff run signoff/inlet_mpre_eco1.toml --only parasitics,slack,electrical,frozen,routing,antenna -j 8`` (``build/signoff/eco-try12``):

.. code-block:: text

   N/A   antenna      the kit has no antenna rules
   PASS  frozen       7 of 7 items passed
   OPEN  electrical   9 of 13 items passed
         fail slew/func/SS: 12 pins over; worst load_slew6412/A 0.1198 ns (at most 0.09), load_slew6411/A 0.1192 ns (at most 0.09)
         fail slew/func/TT: 2 pins over; worst load_slew6412/A 0.09473 ns (at most 0.09), load_slew6411/A 0.09402 ns (at most 0.09)
         (shift mode: the same pins)
   PASS  parasitics   3 of 3 items passed
   FAIL  slack        36 of 37 items passed
         fail pending/*: nothing fails under the pending row inlet_mpre_eco1:slack: remove the row
   PASS  routing      6 of 6 items passed
   figures: setup_slack_ns=0.020293 hold_slack_ns=0.017911 cells_added=2313 cells_removed=692 nets_rerouted=6240

Setup is +20.3 ps at SS and hold +17.9 ps at FF in both modes, so the pop that failed by 46.4 ps in trial 4 (run 020) now meets; the pending row for the ECO's slack is removed.
The two worst slew pins are start buffers whose input nets took the copied cones' new loads.
The sign-off command counts 6,240 nets rerouted, against the 3,532 whose pins the stage changed: the router also moved neighbours' wires.

Own checks on trial 12
----------------------

The ECO's own checks ran on trial 12's layout; the flat ones read the parasitics of ``build/signoff/eco-try12`` (``ECO_SIGNOFF_DIR`` given on the command line, since no whole sign-off has run):

.. code-block:: text

   clock_layers: PASS: 6788.334 um of non-leaf clock wire in 360 nets, 6604.564 um on M6-M7, 183.770 um landing, 0.000 um outside
   slvt_share: PASS: partition 5.90%, top 7.58%, block 6.04%, each at most 28%
   eco-frozen-current: signoff/inlet_mpre_eco1_frozen.toml matches the stage's listing
   eco-frozen-current-fails: the check refused the shorter listing, as it must
   scan_shift: PASS inlet_mpre: 47663 bits through 8 chains without a mismatch
   four_state: PASS inlet_mpre: 2344 samples of control outputs, none X or Z
   flat_timing: clk insertion delay 578.1 ps (limit 600), skew 40.6 ps (limit 100), 46575 registers
   flat_timing: clk_lite insertion delay 555.4 ps (limit 710), skew 2.6 ps (limit 100), 164 registers
   clock-transition: worst 49.4 ps at SS at clock_trunk_8/A (clk trunk, limit 55 ps); over the limit SS 0, TT 0, FF 0
   flat-timing: worst setup +16.4 ps in func at slow at u_replay.fetched$_DFFE_PP_/D, worst hold +11.6 ps in func at fast at u_pass0/u_rec_fifo.u_words.u_macro/wdata_in[10], over func and shift at fast and slow
   floorplan_check: FAIL: scan chain lengths: 461 to 514 own flops a chain, at most 2 apart

Against release 1.1 (run 018): insertion delay 578.1 ps for 576.0, skew 40.6 ps for 38.9, the worst clock pin 49.4 ps for 49.8, flat setup +16.4 ps for +23.5 and flat hold +11.6 ps for +11.6.
The top's scan chains carry 5,829 to 5,866 bits each, 47,663 in all (release 1.1: 47,172): chains 6 and 7 took most of the 85 new flops, because the stage joins each new flop beside the nearest free register of its clock, and the chains are stitched by location.
``ir-sum-eco1`` needs the whole sign-off's report and was not run.

.. image:: ../doc/images/inlet_mpre_eco1_routed.png

The picture (``make pictures``) marks in yellow each cell that the ECO added: the ingress's and the queue's cones in the west column, the selector's in the east block and the spine's east end, and the repair buffers along the spine.

The sign-off command's version 1.6d on release 1.1
---------------------------------------------------

``signoff run signoff/inlet_mpre.toml --only electrical -j 4`` on release 1.1's top, rebuilt byte for byte in this build folder (``build/signoff/tool-retry``), to try the ``tool:`` row ``clock_pin_transition`` again:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
         slew/func/SS: 0 pins over; worst load_slew13145/A 0.08555 ns (at most 0.09)

Each mode and corner still has one slew item against the 0.09 ns data limit and none at the grade's 0.055 ns clock limit, so the row stays, with this retry named in it; ``clock-transition`` still stands in.

What is next
------------

* Balance the chains: join the new flops so that each chain takes its share, or move the scan order of a few start flops between chains, within the project's floorplan target of 2 flops.
* The 12 slew pins: connect a copied cone's input to the buffer of the driver's tree nearest the new cell rather than to the driver's own net, which also shortens the new wires that took 1,388 repair cells.
* Then the whole sign-off of ``signoff/inlet_mpre_eco1.toml`` with ``SIGNOFF_RECORD=--record``, the ECO's [[goal]] bounds on cells added and nets rerouted, derived from the patch, and the release run.

