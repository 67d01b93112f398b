Run 010: the top's grid from M6 to M9 without stacked vias
==========================================================

Run 008's top failed DRC in its power grid, on the 274 windows of 1,368 that the deck checks.

.. code-block:: text

   run 008, inlet_mpre drc
   fail rule/M7.W.2: 1006 of 'Max. horizontal width of M7 : 640nm'; stock blocks have none
   fail rule/V6.S.1-2-3: 10452 of 'Min. spacing between V6 : 45nm'; stock blocks have none

Cause
-----

The grid joined the top's M6 straps and the partitions' M6 supply pins to the M9 straps by stacked vias from M6 to M9.
Each stack landed on M7 and M8 at the size of the crossing, so its M7 landing was as wide as the 1.6 um M9 strap, over the M7 limit of 0.64 um.
Its V6 cuts kept pdngen's default pitch, which leaves 34 nm between cuts where the deck wants 45 nm.
The M8 straps had also been placed in the band of each M6 pitch that no M6 strap used, because a stack that met an M8 strap of the other net was dropped.

Fix
---

Commit 191fc69 takes the grid up one layer at a time.
M7 straps of 0.544 um (an odd multiple of the 32 nm minimum width, as M7.W.3 asks) run under the M9 straps at the same 10.8 um pitch and cross the top's M6 straps and every partition's M6 pins, which obstruct nothing on M7.
The M8 straps cross them at the same pitch, and no longer need a free band.
The vias from M6 to M7 and from M7 to M8 have a cut pitch of 0.078 um (46 nm between 32 nm cuts), those from M8 to M9 one of 0.114 um.

Before routing, the kit's deck ran on three 30 x 30 um and 40 x 30 um windows of the new floorplan's GDS (over a partition and the spine, the store channel, and the east block) and found no M7.W.2, V6.S or V7.S marker; the markers it did find lay on the windows' cut edges.
The routed scratch top of run 011 was then checked with ``signoff run --only drc,ir,...`` and an output folder of its own.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 008
     - Routed scratch top (flow of fcf227f)
   * - DRC markers in rules that stock blocks do not break
     - 11,458 (M7.W.2 1,006, V6.S.1-2-3 10,452)
     - 0
   * - Markers in rules that stock blocks break too (not judged)
     - 144,370
     - 189,359
   * - Top's static drop (sign-off ir)
     - 0.41%, 2.9 mV
     - 0.37%, 2.6 mV
   * - Top's signal wire on M7
     - 29,900 um
     - 13,145 um

The M7 straps take about 12% of the M7 tracks, and the top's signal wire on M7 fell by half, mostly with the clock's stepping under the old landings (run 011); routing ended with no violation.
The stock markers grew by 45,000, mostly V7.M8.AUX.2 under the new M7-M8 via arrays, a rule that the stock platform grids break too.
The drop figures are sign-off's, with the supplies fed over their M9 pin shapes; the top's share of the drop budget is 1.5%.
