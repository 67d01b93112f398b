Runs
====

Each row is one run that decided something.
Timing is at SS with OCV, the grade's derates and uncertainty, and placed figures use ideal clocks.
A dash means the stage was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - `001 <001-bypass-bins.rst>`_
     - d27ac3b
     - mpre_pass
     - synthesis, BYPASS_BINS 2 to 6
     - 
     - 
     - 
     - 
     - 
     - 29,220 to 30,198 cells
   * - `002 <002-throughput.rst>`_
     - 4dec82d
     - inlet_mpre
     - RTL testbench
     - 
     - 
     - 
     - 
     - 
     - slice overrun 124 cycles, then 0
   * - `003 <003-reset-tree.rst>`_
     - e12ee6f
     - inlet_mpre
     - global placement
     - -150.6, then +125.7
     - -353.0, then 0
     - +2.7, then +1.7
     - 
     - 
     - 
   * - `004 <004-placed-both-levels.rst>`_
     - c322641
     - mpre_pass
     - global placement
     - +41.4
     - 0
     - -13.1
     - 
     - 
     - 27,740 cells, 11,578 um2 core
   * - `004 <004-placed-both-levels.rst>`_
     - c322641
     - inlet_mpre
     - global placement
     - +132.3
     - 0
     - +0.1
     - 
     - 
     - 11,377 own cells, 712.6 x 188.5 um die
   * - `005 <005-mutants.rst>`_
     - c322641
     - inlet_mpre
     - mutants
     - 
     - 
     - 
     - 
     - 
     - 29 of 30, 17 of 20 caught
   * - `006 <006-partition-routed.rst>`_
     - c40b0a3
     - mpre_pass
     - whole sign-off
     - +34
     - 0
     - +11
     - 
     - 0 router, DRC pass
     - 39,982 placed cells, 61.4% routed
   * - `007 <007-top-routed.rst>`_
     - 5a6c521 to 1b20c95
     - inlet_mpre
     - GDS, scratch runs
     - -880.9, then +15.2
     - -3,204, then 0
     - 
     - GRT-0232, then 132
     - 12,287, then 0 router
     - 905, then 135 slew misses
   * - `008 <008-release-both-levels.rst>`_
     - 7cab0fd
     - mpre_pass
     - whole sign-off, SIGNOFF PASS
     - +37.4
     - 0
     - +11.1
     - 
     - 0 router, DRC pass
     - 40,025 placed cells, 61.2% routed
   * - `008 <008-release-both-levels.rst>`_
     - 7cab0fd
     - inlet_mpre
     - whole sign-off, failed electrical and slack
     - -6.8 (flat -7.2)
     - -9.5
     - +5.0 flat
     - 
     - 0 router, 11,458 DRC markers in 2 rules
     - 11,458 own cells, 1,626 slew misses
   * - `009 <009-slew-correlation.rst>`_
     - 7cab0fd layout, 14bed6a fix
     - inlet_mpre
     - scratch repair on run 008's routed database
     - +24.3 in sign-off's extraction
     - 
     - +12.7 at FF
     - 
     - 
     - 1,629 slew misses, then 34 (SS)
   * - `010 <010-top-grid-vias.rst>`_
     - flow of fcf227f
     - inlet_mpre
     - GDS, scratch, sign-off drc and ir
     - 
     - 
     - 
     - 
     - 11,458 DRC markers, then 0
     - IR 0.41%, then 0.37%
   * - `011 <011-top-clock-balance.rst>`_
     - flow of fcf227f
     - inlet_mpre
     - GDS, scratch, sign-off timing and flat clock
     - +45.6
     - 0
     - +17.5
     - 
     - 0 router
     - flat skew 218.5, then 89.9 ps; insertion 635.0, then 599.8 ps
   * - `012 <012-rtl-after-freeze.rst>`_
     - 6481be7, 39a3729
     - both
     - RTL bench, coverage, mutants, equivalence
     - 
     - 
     - 
     - 
     - 
     - bench 16 of 16 and 8 of 8, 12,055.9 um2 partition die
   * - `013 <013-closure.rst>`_
     - ef50846 layouts, 5ea7d58 and 0fd5438 sign-off
     - mpre_pass
     - whole sign-off, SIGNOFF PASS
     - +53.0
     - 0
     - +11.0
     - 
     - 0 router, DRC pass
     - 38,901 placed cells, 60.8% routed
   * - `013 <013-closure.rst>`_
     - ef50846 layouts, 0fd5438 sign-off
     - inlet_mpre
     - whole sign-off, SIGNOFF PASS (levels failed in the first run)
     - +32.4 (flat +39.8)
     - 0
     - +15.7 (flat +11.6)
     - 
     - 0 router, DRC pass
     - flat skew 112.2 ps, insertion 633.5 ps
   * - `014 <014-release-candidate.rst>`_
     - 9b9d491
     - both
     - whole sign-off, SIGNOFF PASS at both levels, clock layers of the top missed
     - +53.0 and +15.1 (flat +13.5)
     - 0
     - +11.0 and +15.2 (flat +11.6)
     - 
     - 0 router, DRC pass
     - 0.176 um of top clock wire off M6-M7; 0 um in a trial with the reroute
   * - `015 <015-release.rst>`_
     - b58a925
     - both
     - release run, SIGNOFF PASS at both levels under the release bars, every own check passed
     - +53.0 and +15.3 (flat +17.5)
     - 0
     - +11.0 and +15.2 (flat +11.6)
     - 
     - 0 router, DRC pass
     - flat clk 592.1 ps, skew 47.9 ps; 233,145 cells in all
   * - `016 <016-clock-trials.rst>`_
     - trial scripts between 02cddda and 69a75e5
     - inlet_mpre
     - routed trials of the clock network, extracted by the sign-off command; trial 10 timed by it
     - +28.6 (flat +23.5)
     - 0
     - +17.9 (flat +11.6)
     - 
     - 0 router
     - worst clock pin 78.3 ps in release 1.0, 49.8 ps in trial 10; flat clk 576.0 ps, skew 38.9 ps
   * - `017 <017-candidate.rst>`_
     - 69a75e5
     - both
     - whole sign-off with --record, SIGNOFF PASS at both levels, every own check passed
     - +53.0 and +28.6 (flat +23.5)
     - 0
     - +11.0 and +17.9 (flat +11.6)
     - 
     - 0 router, DRC pass
     - worst clock pin 49.8 ps; flat clk 576.0 ps, skew 38.9 ps; 233,130 cells in all
   * - `018 <018-release.rst>`_
     - 1bde3bd
     - both
     - release run of release 1.1, SIGNOFF PASS at both levels under the release bars, every own check passed
     - +53.0 and +28.6 (flat +23.5)
     - 0
     - +11.0 and +17.9 (flat +11.6)
     - 
     - 0 router, DRC pass
     - worst clock pin 49.8 ps at SS; flat clk 576.0 ps, skew 38.9 ps; 233,130 cells in all
   * - `019 <019-malformed-release-1.1.rst>`_
     - f6e0f3c
     - inlet_mpre
     - RTL testbench, malformed-slice cases on release 1.1
     - 
     - 
     - 
     - 
     - 
     - 0 of 11 new runs pass; E1 to E4 shown
   * - `020 <020-eco-trials.rst>`_
     - a16eb2d to 2dcabad
     - inlet_mpre_eco1
     - ECO stage trials; trial 4 routed, partial sign-off
     - -46.4
     - -77
     - +17.9
     - 0 (trial 4)
     - 0 router (trial 4), 1 (trial 5)
     - +877 gates, +84 flops, 694 cells swept, 411 repair cells; 875 slew misses
   * - `021 <021-eco-closure.rst>`_
     - e8140bf to 0caab77
     - inlet_mpre_eco1
     - ECO stage trials 6 to 12; trial 12 routed, partial sign-off and own checks
     - +20.3 (flat +16.4)
     - 0
     - +17.9 (flat +11.6)
     - 
     - 0 router (trial 12)
     - +925 patch cells, 1,388 repair cells, 692 swept; 12 slew misses; chains 461 to 514 own flops; flat clk 578.1 ps, skew 40.6 ps
   * - `022 <022-eco-signoff.rst>`_
     - c80adba, 7eb75b2
     - inlet_mpre_eco1
     - ECO stage trials 13 to 18; record run of the ECO's sign-off and own checks
     - +25.1 (flat +13.9)
     - 0
     - +17.9 (flat +11.6)
     - 
     - 0 (sign-off)
     - every ECO check but levels (stale partition report in the build); goals: 2,092 cells added, 5,829 nets rerouted; chains 472 to 473; clock layers fail (0.176 um of clock_trunk_net_9 off M6-M7); flat clk 577.7 ps, skew 40.7 ps
   * - `023 <023-eco-clock-layers.rst>`_
     - 679462d (trial 20), e93309b
     - inlet_mpre_eco1
     - ECO stage trial 20 (clock nets routed first: same layout); sessions on the clock layer reroute at the spine's east mouth
     - 
     - 
     - 
     - 
     - 0 router (the step's route)
     - clock layers pass on the step's output (0.000 um outside M6-M7); 67 of 593 clock nets' wires moved by the ECO's routes
   * - `024 <024-release-1.2-attempt.rst>`_
     - 895b196
     - all three
     - release run of release 1.2: SIGNOFF PASS at both base levels, SIGNOFF FAIL on the ECO (slack, electrical, record); not a release
     - -219.0 (flat -225.2), base levels as run 018
     - 
     - +17.9 (flat +11.6)
     - 
     - 0 router, DRC pass
     - clock layers pass on the ECO (0.000 um outside), but the neighbours rerouted by its clock layer step miss setup and 21 slew limits; ECO power recorded in run 022 as 7.6 mW reads 155 mW
   * - `025 <025-eco-wpp-enable-ir.rst>`_
     - 6a7535f to 6f2b707
     - all three
     - WPP-bit and ENABLE tests failing before their mends; IR on the stated basis; ECO stage trials 21 to 25 with the clock nets held
     - ECO +30.1 (trial 25, sign-off partial)
     - 
     - +17.2
     - 
     - 0 router
     - 2,665 cells added, 6,042 nets rerouted; IR partition 0.404%, top 1.049%
   * - `026 <026-eco-record.rst>`_
     - 3784c58
     - all three
     - record run: SIGNOFF PASS on all three; own checks pass but clock-transition-eco1 (63.1 ps against 55); trials 26 to 29 on keeping the clock rules' spacing did not close it
     - +53.0, +28.6, ECO +30.1 (flat ECO +32.4)
     - 
     - +11.0, +17.9, ECO +17.2 (flat +11.6)
     - 
     - 0 router, DRC pass
     - ECO power 101.65 mW with the IR table's macro figures; IR added up 1.463%
   * - `027 <027-eco-keepouts.rst>`_
     - a22754e (trial 34), f7b59f0 (trial 35)
     - inlet_mpre_eco1
     - ECO stage trials 30 to 35 with blockages that keep the clock rules' spacing; sign-off of trial 34: FAIL on electrical alone (one data pin at 107.5 ps on a net routed 211 um round), clock-transition-eco1 passes (49.7 ps)
     - ECO +19.7
     - 
     - ECO +17.9
     - 
     - 0 router, DRC pass
     - 2,227 cells added, 5,765 nets rerouted; IR 1.063%; 80 signal shapes of 52 nets inside the blockages, against 1,110 of 375 on run 026's layout
   * - `028 <028-release-1.2-attempt.rst>`_
     - e62a49b
     - all three
     - release run of release 1.2 from a clone beside the locked limits: the ECO stage stopped in repair round 2 (three nets routed again from stale guides left opens, whose marker boxes the relief step could not read); no sign-off ran; not a release
     - 
     - 
     - 
     - 
     - 3 opens (router)
     - 
   * - `029 <029-eco-stage-trial-36.rst>`_
     - 2b57f60
     - inlet_mpre_eco1
     - ECO stage trial 36 and a partial sign-off (parasitics, electrical, slack): clock-transition-eco1 passes (52.0 ps), electrical fails on 2 data pins (93.0 ps against 90); round 3 took 16 nets at the spine's east mouth about 190 um round and was taken back
     - ECO +15.8
     - 
     - ECO +17.9
     - 
     - 0 router
     - stage timer -11.1 ps, 3 limit misses; net17882 off its routing rule's layers
   * - `030 <030-eco-sizing-swaps.rst>`_
     - 31ce3c1, 92fd233
     - inlet_mpre_eco1
     - ECO stage trials 37 to 39 and partial sign-offs: sizing passes left a miss at the spine's east mouth (94.1 ps); flavour swaps in place of larger cells, outside the incremental global route, give a layout that passes electrical, slack and parasitics and clock-transition-eco1 (49.7 ps)
     - ECO +19.0
     - 
     - ECO +17.9
     - 
     - 0 router
     - 2,225 cells added, 3,488 nets rerouted; worst data pin 87.2 ps at SS
   * - `031 <031-release-1.2.rst>`_
     - 2f5babb
     - all three
     - release run of release 1.2 from a clean clone beside the locked limits: SIGNOFF PASS at the partition (29 checks), the base top (30) and the ECO (31) under the release bars, every own check passes, hand-off views written
     - ECO +19.0
     - 
     - ECO +17.9
     - 
     - 0 router, DRC pass
     - 2,225 cells added; worst data pin 87.2 ps, clock pin 49.7 ps at SS; IR 1.063%
   * - `032 <032-eco-record.rst>`_
     - 33d6a62
     - inlet_mpre_eco1
     - record run of the ECO's sign-off on release 1.2's layout, after the release run: SIGNOFF PASS, 16 figures written to runs/signoff.csv
     - ECO +19.0
     - 
     - ECO +17.9
     - 
     - 0 router, DRC pass
     - cell area 3,679.5 um2, wire 392,190 um, power 101.6 mW
