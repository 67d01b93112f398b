Run 022: the top's ECO to sign-off
===================================

This record covers trials 13 to 19 of the ECO stage (trial 18 only as a session on trial 17's layout, trial 19 not committed) (``make route-top-eco``, 8 threads) on the way to commit c80adba, and the record run of the ECO's sign-off configuration at c80adba.
All trials ran in the same build folder on the base layouts of run 018, rebuilt byte for byte, with the same patches and cones as run 021 (840 gates, 85 new flops, 162 endpoints reconnected, 692 cells swept); they differ only in the stage's script.

What trial 12 left open
-----------------------

Run 021 left two faults in trial 12's layout, and reading them gave other causes than run 021 had named:

* The 12 slew pins at SS were not on nets that took the copied cones' loads. The worst, ``load_slew6411/A`` and ``load_slew6412/A``, hang on ``net6410``, a start net from a BUFx4 whose pins the ECO did not change: its wire went from 63.7 um to 94.4 um (13.0 to 20.6 fF) because the router took it round the new wires, and its far end read 123 ps against 90. The stage held every start net whose pins had not changed, so no repair could buffer it.
* The chains: the stage's own chain walk stopped at an unknown end for most new flops (it looked no further than six buffers), so it could not count the chains. Traced from the ``scan_in`` pins as the floorplan check does, the start has 461 or 462 own flops in each of its 8 chains, and every chain runs through the whole width of the die, but each chain's own flops lie in a band of rows, so that the nearest register of a new flop belonged to chains 6 and 7 most of the time.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change to the stage
     - Result
   * - 13
     - each new flop joins the nearest free register's chain only while that chain is under its even share (472, one chain 473); limit misses on start nets open those nets to the slew repair; a round repairs setup or hold only while it misses; no keep-out retry
     - stopped at the chaining of the 35th new flop: none of the 520 registers of its clock on free leaves (32 to 97 in each chain) had room on its leaf, a chain with room, a successor and the chain's order at once; the stage counted no reasons then, and now does
   * - 14
     - the leaf and the chain position are chosen apart: the nearest free leaf, and the nearest own flop with the same clock pin behind it in a chain with room, in west-to-east order
     - chains 472 to 473; first route setup -1,319.2 ps; four rounds left setup at -405.0, -204.3, -127.4 and -204.4 ps and hold at -11.5 ps, on the scan input of new flops whose scan predecessor is a start flop on another leaf (the start net was held), and on the verdict across the die, which the repairs had buffered with 20 BUFx2, BUFx3 and HB1 cells (1.2 ns)
   * - 15
     - a BUFx6f beside the driver and one every 100 um on each new net whose loads lie over 200 um away (26 repeaters on 4 nets, on M4 and M5); start nets with changed pins open to setup and hold repair too
     - first route -749.6 ps; round 1 -105.3 ps with hold +17.9 ps, round 2 -17.7 ps; round 3's route left 10 violations with no mending step, and the stage was stopped
   * - 16
     - later rounds get one mending step; up to 5 rounds
     - round 3 +11.1 ps with 10 limit misses; round 4, limits only, put 18 buffers on the spine's approach to the east mouth and left 54 violations at x 630 um, so it was taken back. Partial sign-off: setup +25.1 ps, hold +17.9 ps, 8 pins over the slew limit at SS (worst ``eco1_u_ingress.u_verdicts._438_/B``, 174.3 ps, behind a NOR2xp33)
   * - 17
     - once setup and hold meet, the last limit misses go to sizing in place of a buffering round: each of the ECO's own drivers of such a net takes the next cell of its kind with at least twice the drive times the miss
     - four drivers sized; the route closed after the mending step and a further call; partial sign-off passes (below)

The stage of trial 17 (commit c80adba) took 34 minutes on 8 threads. Its listing (``build/inlet_mpre_eco1/eco_report.txt``), less the line for each new flop and the list of nets kept to M4 and M5:

.. code-block:: text

   start layout: worst setup 15.2 ps, worst hold 17.9 ps
   start: 32184 cells without fillers, 28923 nets
   copied 840 gates of the changed cones
   made 85 new scan flops
   reconnected 162 endpoints
   removed 692 cells that drive nothing, with 0 registers bridged in their chains
   new cells fill the spine from x 616.248 to 648.648 um, before its east mouth, to at most 25%
   placed 925 new cells, no start cell moved
   3692 own flops in 8 chains (461 462 a chain); with the new flops each chain holds 472, and 1 chains one more
   clocked 85 new flops from 8 leaves; own flops a chain: 472 472 472 472 472 472 473 472
   26 repeaters on the new nets whose loads lie over 200 um from their drivers
   routed 2185 changed nets globally, 85 new sinks on clock leaves, 1222 wires dropped
   first route: detailed route leaves 0 violations
   held 31464 start cells and 28225 nets for the repairs
   1222 start nets with changed pins open to the repairs
   first route: worst setup -749.6 ps, worst hold -18.7 ps, 2587 limit misses
   first route: 9 start nets with a limit miss opened to the next repair
   repair round 1: setup repair run, hold repair run
   legalize: 9 start cells that the repair moved put back
   repair round 1: repair added 1033 cells
   repair round 1: detailed route leaves 0 violations
   repair round 1: worst setup -105.3 ps, worst hold 17.9 ps, 36 limit misses
   repair round 1: 4 start nets with a limit miss opened to the next repair
   repair round 2: setup repair run, hold repair left out, hold met
   legalize: 5 start cells that the repair moved put back
   repair round 2: repair added 90 cells
   repair round 2: detailed route leaves 0 violations
   repair round 2: worst setup -17.7 ps, worst hold 17.9 ps, 8 limit misses
   repair round 3: setup repair run, hold repair left out, hold met
   legalize: 1 start cells that the repair moved put back
   repair round 3: repair added 18 cells
   repair round 3: detailed route leaves 10 violations
   repair round 3: mending the last markers leaves 10 violations
   repair round 3: a further detailed route leaves 0 violations
   repair round 3: worst setup 11.1 ps, worst hold 17.9 ps, 10 limit misses
   repair round 3: 1 start nets with a limit miss opened to the next repair
   repair round 4 would buffer limit misses alone, which the sizing below takes instead
   sizing: eco1_u_ingress.u_verdicts._434_ from NOR2xp33_ASAP7_75t_SL to NOR2x2_ASAP7_75t_SL, for eco1_u_ingress.u_verdicts._438_/B at 186.30 against 90.00
   sizing: load_slew16966 from BUFx2_ASAP7_75t_R to BUFx6f_ASAP7_75t_R, for load_slew16967/A at 120.92 against 90.00
   sizing: load_slew17129 from BUFx3_ASAP7_75t_R to BUFx8_ASAP7_75t_R, for load_slew17130/A at 95.84 against 90.00
   sizing: load_slew16809 from BUFx5_ASAP7_75t_R to BUFx12_ASAP7_75t_R, for eco1_u_selector._1106_/C2 at 93.77 against 90.00
   sizing: rebuffer11027/A misses its limit on a net that a start cell drives, rebuffer10078; left as it is
   sizing: detailed route leaves 9 violations
   sizing: mending the last markers leaves 9 violations
   sizing: a further detailed route leaves 0 violations
   sizing: worst setup -7.0 ps, worst hold 17.9 ps, 1 limit misses
   antennas: 0 nets after 0 repair rounds
   final: worst setup -7.0 ps, worst hold 17.9 ps, 1 limit misses
   summary: 2092 cells added (925 from the patch, 26 repeaters, 1141 by repair), 692 removed, 0 resized, 0 moved, 3339 nets rerouted, 85 new flops

The stage's own timer ends at setup -7.0 ps, where the sign-off command reads +25.1 ps on the same layout (below); in trial 16 the two read +11.1 and +25.1 ps.
The stage therefore does not stop on its own reading, and sign-off and the flat timing check judge the layout.
The one limit miss that the stage's timer still reads (``rebuffer11027/A``, 90.3 ps) is on a start net that a start cell drives, and sign-off finds it under the limit.
``make eco-frozen`` wrote the same [frozen] table as from trial 12 (692 removed cells, 85 new clock sinks).
The stage of fabbbee, whose only change merges two readers of the limit report and three copies of a cell's centre into one procedure each, ran again and wrote the same routed DEF (sha256 399a576e...); eco-frozen-current and the ECO's floorplan check pass on it.

Partial sign-off of trial 17
----------------------------

``signoff run signoff/inlet_mpre_eco1.toml --only parasitics,slack,electrical,frozen,routing --out build/signoff/eco-run18 -j 8``:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 88 s
   FAIL  electrical   13 of 14 items passed, 88 s
           fail pending/*: nothing fails under the pending row inlet_mpre_eco1:electrical: remove the row
   PASS  slack        36 of 36 items passed, 89 s
   PASS  frozen       7 of 7 items passed, 91 s
   PASS  routing      6 of 6 items passed, 206 s
   figures: wire_length_um=3.9071e+05 period_ns=1.25 setup_slack_ns=0.025055 hold_slack_ns=0.017911

Electrical passes every item; its only failure is the pending row ``inlet_mpre_eco1:electrical`` with nothing left under it, so the row is removed, and so is ``eco_layout``, since the chains now balance (floorplan check: 472 to 473 own flops a chain).

Record run
----------

``make signoff SIGNOFF_LEVELS=inlet_mpre_eco1 SIGNOFF_RECORD=--record`` at c80adba, in the same build folder, where the layouts were current (stage and base keys unchanged), so the run went straight to the sign-off command:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 36 s
   PASS  size         2 of 2 items passed, 48 s
   PASS  structure    7 of 7 items passed, 64 s
   PASS  parasitics   3 of 3 items passed, 81 s
   PASS  electrical   13 of 13 items passed, 81 s
   PASS  slack        36 of 36 items passed, 82 s
   PASS  corners      11 of 11 items passed, 85 s
   PASS  grid         7 of 7 items passed, 92 s
   PASS  frozen       7 of 7 items passed, 99 s
   PASS  crossings    4 of 4 items passed, 99 s
   PASS  equiv        6 of 6 items passed, 178 s
   PASS  design       14 of 14 items passed, 181 s
   PASS  constrained  19 of 19 items passed, 251 s
   PASS  clocks       16 of 16 items passed, 260 s
   PASS  exceptions   3 of 3 items passed, 306 s
   PASS  rtl          6 of 6 items passed, 315 s
   PASS  sdc          23 of 23 items passed, 326 s
   PASS  macros       11 of 11 items passed, 342 s
   PASS  routing      6 of 6 items passed, 443 s
   PASS  power        4 of 4 items passed, 486 s
   PASS  coverage     3 of 3 items passed, 486 s
   PASS  bench        16 of 16 items passed, 488 s
   PASS  lvs          7 of 7 items passed, 561 s
   PASS  gatesim      24 of 24 items passed, 697 s
   PASS  ir           2 of 2 items passed, 815 s
   PASS  mutants      2 of 2 items passed, 1734 s
   PASS  drc          3 of 3 items passed, 2213 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail mpre_pass: no run of its own has judged this GDS; see 'signoff help levels'
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL inlet_mpre_eco1 (not signed off): 29 passed; failed: levels; not applicable: antenna, rebuilt, faults, record

Every check of the ECO's configuration passes but ``levels``: the partition's sign-off report in this build folder (``build/signoff/mpre_pass``) judged an earlier build of the partition's GDS, whose DEF is the same as now but whose GDS file is not, and no sign-off of the partition ran in this run.
The release run signs the partition off first, in the same build, and judges ``levels`` there.
The run wrote the ECO's 16 main figures to ``runs/signoff.csv`` for the release run to match.
The goals check passes its 6 items; the frozen figures are cells_added 2,092 (bound 3,300), cells_removed 692, cells_resized 0, cells_moved 0 and nets_rerouted 5,829 (bound 6,700).
The sign-off command counts 5,829 nets rerouted against the 3,339 whose pins the stage changed (1.75 times), since the router also moved neighbours' wires: the bound of 6,700 allows one moved neighbour for each changed net.
The sign-off command's DRC of the ECO's GDS took 37 minutes of the run's 38.

Own checks in the record run
----------------------------

The same ``make signoff`` then ran every project check, on the base design and on the ECO's (``build/record022.log``); every one passed but ``clock-layers-top-eco1``:

.. code-block:: text

   release-layouts: build/mpre_pass/final.def equals run 018's
   release-layouts: build/inlet_mpre/final.def equals run 018's
   eco-frozen-current: signoff/inlet_mpre_eco1_frozen.toml matches the stage's listing
   eco-frozen-current-fails: the check refused the shorter listing, as it must
   floorplan_check: pass: scan chain lengths: 472 to 473 own flops a chain, at most 2 apart
   floorplan_check: all checks pass
   clock_layers: FAIL: 0.176 um of non-leaf clock wire outside M6-M7, worst clock_trunk_net_9 (6791.809 um of non-leaf clock wire in 360 nets, 6607.526 um on M6-M7, 184.107 um landing, 0.176 um outside)
   slvt_share: PASS: partition 5.90%, top 5.72%, block 5.88%, each at most 28%
   ir_sum: PASS: worst rail VDD at 0.8024 % over both levels, at most 2 %
   scan_shift: PASS inlet_mpre: 47263 bits through 8 chains without a mismatch
   four_state: PASS inlet_mpre: 2344 samples of control outputs, none X or Z
   flat-timing: worst setup +13.9 ps in func at slow at u_ingress.u_verdicts.head_rejected$_DFF_P_/D, worst hold +11.6 ps in func at fast at u_pass0/u_rec_fifo.u_words.u_macro/wdata_in[10], over func and shift at fast and slow
   flat_timing: clk insertion delay 577.7 ps (limit 600), skew 40.7 ps (limit 100), 46575 registers
   clock-transition: worst 51.7 ps at SS at clock_gate_root_east/A (clk gate root, limit 55 ps); over the limit SS 0, TT 0, FF 0

Against trial 12 (run 021): flat setup +13.9 ps for +16.4 (worst now at ``u_ingress.u_verdicts.head_rejected``, the queue's head behind the repeaters), flat hold +11.6 ps for +11.6, insertion delay 577.7 ps for 578.1, skew 40.7 ps for 40.6, the worst clock pin 51.7 ps for 49.4 (now ``clock_gate_root_east/A``), SLVT share of the top 5.72% for 7.58%, and 47,263 scan bits for 47,663.
``ir-sum-eco1`` ran for the first time and passes (0.80% on VDD over both levels).

The clock layer check fails on 0.176 um of ``clock_trunk_net_9`` outside M6 and M7: the ECO's routes pushed the trunk down a layer at the spine's east mouth (x 630 um, y 80 to 99 um), the same stretch where every later repair round failed to route.
The base flow's route stage mends such a net by routing it again ahead of its neighbours on M6 and M7.
Trial 18 added that to the stage and was tried on trial 17's layout in a session of its own (4 threads), not in a whole stage run: taking up the neighbours along the trunk net's whole extent, as the base flow does, took 1,204 nets and left 1,193 violations; taking up only the 104 nets within a micron of the wire off its layers left 37 violations round x 630 um, which the mending step did not take.
So trial 18 is not in the stage, and ``signoff/pending`` row ``eco_layout`` keeps the ECO open on this check.

Trial 19 ran the whole stage (uncommitted script, after 3243f2b) with every new net that has a pin in the spine's last 32.4 um before the east mouth kept to M2 to M5 (42 nets at the first route, and the repairs' new nets there too).
Its first route closed, but repair round 1's route left one short on M6 at x 633.3 um, y 89.1 um, between two start nets (``_3409_`` and ``net10743``), which the mending step and a further call did not clear, so the stage stopped there as the first round must route clean.
Taking M6 from the ECO's nets at the mouth moves the crowding onto the start nets' M6 wires; the trial is not in the stage.

A release run was started at 7eb75b2 from a clean checkout and stopped after 10 minutes, in its base layouts, once this check had failed in the record run; it is not a run of the table.
The ECO's routed DEF of this run has sha256 399a576e... (``build/inlet_mpre_eco1/final.def``).

What is next
------------

* Keep the trunk on its layers at the spine's east mouth. On trial 17's layout the wire off its layers is one M5 jog of 0.18 um at x 626.35 um, y 97.14 to 97.32 um, inside the spine's last 32.4 um before the mouth; the other wire of the net below M6 is its landing on the buffers at x 598, 677 and 683 um. Of the 104 nets with M6 or M7 wire within a micron of the net's wire below M6, 30 are the ECO's (6 of the copied cones, 24 of its repairs). Trial 19 kept every new net with a pin in that stretch to M2 to M5 and left an M6 short between two start nets there. Still to try: the reroute of trial 18 with only the jog's neighbours taken up (its 104 nets came mostly from the landing stacks at x 598, 677 and 683 um), and fewer new cells in the stretch than its 25%.
* Then the release run: ``make signoff SIGNOFF_RELEASE=--release`` from a clean checkout and ``make handoff``, which must give SIGNOFF PASS on all three configurations with the recorded figures of this run.
