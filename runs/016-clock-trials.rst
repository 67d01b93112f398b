Run 016: clock network within the grade's clock limit
=====================================================

Release 1.0 met the grade's 55 ps clock transition at every register clock pin but not on the clock path above them.
The project's new check ``clock-transition``, run on release 1.0's layouts rebuilt from its commit, found nine pins over the limit at each of SS, TT and FF:

.. code-block:: text

   clock-transition: worst 78.3 ps at SS at clock_root_west/A (clk root, limit 55 ps); over the limit SS 9, TT 9, FF 9
   over the limit: clock_root_west/A, clock_gate_root_west/A, clock_trunk_3/A to clock_trunk_6/A,
                   clock_root_east/A, clock_gate_root_east/A, clock_tap_1/A

The sign-off command's electrical check passed the same pins against 90 ps (``slew/func/TT ... worst clock_root_west/A 0.06984 ns (at most 0.09)``), which ``signoff/pending`` now lists as a fault of the command.

Causes
------

The trunk's repeaters stood 120 um apart, and sign-off's extraction gives the trunk the resistance of a least-width wire whatever its rule's width, so its inputs saw up to 70.7 ps.
The store channel's and the east block's roots hung on the nearest column's tap 137 um and 93 um away, and once the pads were in, the last pad (a BUFx6f on the spine) drove that whole distance.

Trials
------

Each trial changed the top's clock scripts on the release partition, which came out identical to release 1.0's at every rebuild.
Its routed top was extracted by the sign-off command (``--only parasitics``), and the project's flat checks read those SPEFs.
The tree stage's padding target is the latest group's mean arrival by the tree stage's estimate.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Padding target
     - Worst clock pin at SS
     - Flat clk insertion, skew
     - Flat setup, hold
   * - release 1.0
     - trunk every 120 um, far roots on the column taps
     - 573.0 ps
     - 78.3 ps, clock_root_west/A
     - 592.1, 47.9 ps
     - +17.5, +11.6 ps
   * - 1
     - trunk at most 90 um apart, two BUFx12f repeaters from the tap to each far root
     - 609.9 ps
     - not extracted
     - 
     - 
   * - 2
     - east block on a tap of its own at the trunk's end, one repeater halfway to the store channel's roots
     - 600.7 ps
     - not extracted
     - 
     - 
   * - 3
     - east block's roots on the trunk's last net without a tap
     - 579.0 ps
     - 52.9 ps, the store's clock buffer; 51.9 ps, ``u_bc_stage1``'s gate 89 um from its leaf buffer
     - 583.8, 33.3 ps
     - 
   * - 5
     - repeaters on tree wires that the estimate put over 40 ps, store clocked by a BUFx12f
     - 587.7 ps
     - 49.0 ps, trunk
     - 604.1, 46.9 ps
     - 
   * - 6
     - repeaters on tree wires over 45 um
     - 603.3 ps
     - not extracted
     - 
     - 
   * - 7
     - repeaters on tree wires over 75 um
     - 579.0 ps
     - 51.8 ps, clock_trunk_6/A
     - 583.8, 33.5 ps
     - +15.1, +11.6 ps
   * - 8
     - trunk repeaters spread evenly (86.2 um)
     - 578.6 ps
     - 64.4 ps, clock_root_east/A; trunk 53.3 ps
     - 593.0, 39.9 ps
     - -0.6, +0.6 ps
   * - 9
     - pads of the east roots by the roots, trunk rule of least width and 0.16 um spacing
     - 578.6 ps
     - 46.1 ps, clock_trunk_9/A
     - 589.0, 45.2 ps
     - +2.4, +11.6 ps
   * - 10
     - trial 9 with the scan chains stitched again and the functional scan exceptions removed
     - 
     - 49.8 ps, clock_trunk_8/A
     - 576.0, 38.9 ps
     - +23.5, +11.6 ps

The estimate priced the tree wires poorly: it read 41.4 ps on the gate input that extraction put at 51.9 ps, and 43.7 ps on one that extraction put at 40.3 ps, so trial 5's repeater by estimate landed on the east block's latest group and raised the target by 9 ps.
A length rule replaced it.
At 45 um it put 13 repeaters in, some on the latest groups, and at 75 um three, none on them.

In trial 8 the even spacing moved the trunk's last repeater 30 um west, and the east root's pads, which stood by their driver, drove the last 86 um through a BUFx6f.
The pads of a root that hangs on the trunk now stand by the root.
The wide trunk rule cost tracks and bought no resistance at sign-off, while a least-width rule with 0.16 um spacing took the trunk's worst input from 53.3 to 46.1 ps.

The flat setup path of trials 8 and 9 runs from ``rec_tlast`` on the west edge through 11 repeaters along the spine to the event transfer in the east block (+2.4 ps in trial 9), and it moves with the placement.
In trial 10 the worst flat setup endpoint is a clock gate enable in the output beats, at +23.5 ps.

Trial 10's top, timed by the sign-off command (``--only slack,electrical,clocks,sdc,constrained,exceptions``): setup +28.6 ps, hold +17.9 ps, 12 exceptions over 426 endpoints (14 over 442 in release 1.0), every item passed.

Result
------

Trial 10's layouts are the ones that the candidate run (run 017) signs off at commit 69a75e5, with this clock structure: trunk repeaters at most 90 um apart and spread evenly on a least-width, 0.16 um spaced rule, the east block's roots on the trunk's last net, the store channel's roots through one BUFx12f repeater, repeaters on tree wires over 75 um, and the stores clocked from a BUFx12f.
Its figures are in run 017.

Not run here: whole sign-off runs of the trials, and DRC of any trial.
