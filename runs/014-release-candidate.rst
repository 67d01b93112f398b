Run 014: release candidate
==========================

``make signoff SIGNOFF_RECORD=--record SIGNOFF_THREADS=6`` was run at commit 9b9d491 from a clean checkout with an empty build folder, with the flow at eight threads.
The layouts took 10 minutes, the partition's sign-off 20 minutes and the top's 47.
The checkout lay outside the project's parent folder, so the sign-off command found no locked limits to compare, and both levels report the lock check as not applicable.
``signoff lock`` passed on the same files beside the run.

Sign-off verdicts
-----------------

.. code-block:: text

   SIGNOFF PASS mpre_pass: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS inlet_mpre: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Every own check passed but one:

.. code-block:: text

   clock_layers: FAIL: 0.176 um of non-leaf clock wire outside M6-M7, worst u_result_stage1._001_
   (7080.280 um of non-leaf clock wire in 481 nets, 6841.600 um on M6-M7, 238.504 um landing, 0.176 um outside)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 014
   * - Setup at SS, partition and top
     - +53.0 ps, +15.1 ps
   * - Hold at FF, partition and top
     - +11.0 ps, +15.2 ps
   * - Flat setup at SS and hold at FF, func
     - +13.5 ps, +11.6 ps
   * - Flat clk insertion delay and skew
     - 590.3 ps, 46.1 ps over 46,490 registers
   * - Flat clk_lite insertion delay and skew
     - 571.6 ps, 2.6 ps
   * - IR added up, VDD and VSS
     - 0.75%, 0.68%

Clock wire off M6 and M7
------------------------

The net runs 4.7 um along one row from the output of the lane-2 clock gate in ``u_result_stage1`` to its root buffer.
Its wire steps between two M6 tracks through a 0.128-um M5 jog 2.6 um from the nearest pin, which the check does not count as a landing.
Beside it, the M6 wire of ``clock_pad_net_gate16_9111`` (at y = 92.688 um) and the M7 wire of ``clock_pad_net_gate18_9239`` (at x = 486.800 um) hold the tracks that the net's double spacing needs, and both were routed before it.
The router reported the net as missing its layer range (4 nets in all, the other three within a micron of their pins).

Routing the net again alone on the routed database gave the same jog.
Routing it again first, with the wires of the two pad nets taken up as well, gave 0 um outside, with no router violation.
Commits 31f2e31 and 8266f77 make this a step of the top's route stage, after the routed repair and before the fill: every net that the router lists as off its layers and every net with M6 or M7 wire within 1 um of it lose their wires, and the listed nets are routed again first.
On this run's routed top, the step routed 4 nets again ahead of 100 neighbours, with no violation left.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 014
     - Trial with the reroute (8266f77)
   * - Clock wire above the leaves off M6-M7
     - 0.176 um
     - 0 um of 7,094 um
   * - Top setup at SS and hold at FF
     - +15.1 ps, +15.2 ps
     - +15.3 ps, +15.2 ps
   * - Flat clk insertion delay and skew
     - 590.3 ps, 46.1 ps
     - 592.1 ps, 47.9 ps
   * - Flat setup at SS, func
     - +13.5 ps
     - +17.5 ps

The trial rebuilt both levels from this run's build folder at 8266f77.
The partition's layout and views came out identical to this run's, and on the top the sign-off command was run with ``--only slack,electrical,clocks``.
The release run (run 015) builds from a clean checkout with the step in place.
