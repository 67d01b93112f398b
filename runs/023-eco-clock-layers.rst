Run 023: the ECO's clock trunk back on its layers
=================================================

This record covers trial 20 of the ECO stage (``make route-top-eco``, 8 threads, uncommitted script on 679462d) and the sessions on trial 20's layout that led to the clock layer step of commit e93309b (``flow/scripts/eco_clock_layers.tcl``).
The base layouts, patches and cones are those of run 022.
The release run that judged the step is run 024: the step kept the trunk on its layers there, but the nets it took up and moved missed setup and the slew limit, so it left the flow again at b360d7c.

Trial 20
--------

Trial 20 gave every clock net with a wire to the router as a net to route first in each detailed route of the stage, so that the others would make way round the clock's wires.
The stage wrote the same routed DEF as trials 17 and 18 of run 022 (sha256 399a576e...), with the same slacks at each step, so routing first changes nothing for a net whose wire is already there.
Against the start layout, 67 of the 593 clock nets with wires had moved wires at the end, 50 of them above the leaves, and new sinks joined only 8 of them.
In the start layout ``clock_trunk_net_9`` runs on M6 at y 97.088 um to x 626.78 um, rises on M7 at x 626.75 um to y 98.08 um and runs on M6 at y 98.048 um to x 654.9 um.
In the ECO's layout 13 nets have M7 wire between x 625.8 and 627.8 um over that rise, where the start layout had 2 (``net6709`` and the clock net ``clknet_0_clock_local_0``): 7 nets of the ECO's patch and repairs, 5 start nets and that clock net. The trunk climbs from x 625.2 to 640.1 um in a stair of M6 and M7 pieces with one 0.18 um step on M5 at x 626.35 um, which is the wire off its layers.

Sessions on trial 20's layout
-----------------------------

Each session read trial 20's layout, took up the wire of ``clock_trunk_net_9`` and of the signal nets named, and routed again with the trunk first (a to h on ``6_final.odb``, 4 threads, a time limit of 900 s; the rest on ``6_1_fill.odb`` with the step's script, 600 s, 8 threads unless named).

.. list-table::
   :header-rows: 1

   * - Session
     - Nets taken up with the trunk
     - Timing
     - Result
   * - a
     - 140: M6-M7 wire in x 624.5 to 641.0 um, y 96.7 to 98.6 um
     - no
     - 0 violations, trunk on M6-M7
   * - b
     - 140: the same box
     - yes
     - 0 violations, trunk on M6-M7
   * - c
     - 212: x 620 to 645 um, y 96 to 99.2 um
     - no
     - 0 violations, trunk on M6-M7
   * - d, e
     - 89 and 227: 2 and 5 um all round the M5 step
     - yes
     - 47 and 271 violations after mending
   * - f, g, h
     - 218, 219, 192: 20, 15 and 15 um along the spine, 1, 1.5 and 1 um across
     - yes
     - 144, 22 and 86 violations after mending
   * - step, boxes round the step
     - 209 (15 um along, 1.3 across) and 277 (18 and 1.9)
     - yes, no
     - 9 violations after mending and a further route; over 500 in the second's iterations (stopped)
   * - step, the lost way
     - 80 (any clock layer over the start segments that the trunk lost, grown 0.2 um) and 39 (same layer, 0.15 um)
     - yes
     - 17 and 22 violations (stopped), 8 um south of the mouth, where the nets taken up rerouted
   * - step, the moved wire
     - 138: M6-M7 wire within 0.5 um of the trunk's wire that its start wire does not cover (x 624.7 to 638.7 um, y 96.6 to 98.8 um)
     - yes; no
     - 6 violations at 8 and at 4 threads; 88 without timing (35 with the nets' guides cleared)
   * - step, the moved wire, guides cleared
     - 138
     - yes
     - 0 violations, but the trunk stepped off its layers again: a first net's layers go by slack in a route with timing
   * - step, trunk alone
     - none (guides kept or cleared; also without timing on ``6_final.odb``)
     - yes, no
     - 1 violation, an open at the trunk's landing on ``clock_gate_root_east/A`` (x 683.35 um), and the trunk off its layers
   * - step, the moved wire grown more
     - 145 (2.8 um along, 0.4 across) and 223 (6.8 and 1.1)
     - yes; no, no
     - 12 violations; 47 and 1,280 without timing
   * - step, the fixed box of a and b
     - 140
     - yes
     - 0 violations, no clock net off its layers and no wiring fault, at 8 and 4 threads on ``6_1_fill.odb`` and at 3 threads on ``6_final.odb``

No rule drawn from the geometry closed the route: which nets are taken up decides whether the neighbours find room at the mouth, and a box a little larger or smaller than a and b's, on either side, left between 6 and 1,280 violations.
So the step takes the neighbours in the fixed box of a and b, routes with timing, and stops with an error where the wire of a net off its layers moved outside that box; where its route does not close or a clock net stays off its layers it takes the route back, and the clock layer check then fails.

On the step's output (8 threads, on trial 20's ``6_1_fill.odb``, written out by the flow's final report step in a scratch folder) the clock layer check passes (6,789.794 um of non-leaf clock wire in 360 nets, 6,605.387 um on M6-M7, 184.407 um landing, 0.000 um outside) and so does the ECO's floorplan check.
The sign-off command was not run on it, and the sessions judged router violations, wiring faults and clock layers only, not timing: a miss of this record, which run 024 showed (setup -219 ps and 21 slew misses at SS).

Commits
-------

* c422be9: the router's own commands that the stage called (trials, layer rules) and the readers of the router's violation and net-routing reports are procedures of the route procedures' file; the detailed route takes first nets and can leave timing out.
* e93309b: the clock layer step (``flow/scripts/eco_clock_layers.tcl``), run by ``make route-top-eco`` after the stage; the stage writes its clock nets' start wires (``eco_start_clock_wires.txt``), counts the clock nets whose wires its routes moved, and reports the nets that miss their routing rules.
* 895b196: ``signoff/pending`` row ``eco_layout`` removed.

Noticed and left alone
----------------------

* The ECO's routes move the wires of 67 clock nets that the ECO does not otherwise change; flat skew and insertion delay stayed within 2 ps of the base (run 022), and the step mends only wire off the clock layers.
* The router's outcome at the mouth changes with small changes of what is taken up, so the step's box holds for this layout only; a changed ECO that moves the trunk elsewhere stops the step with an error naming the place.
