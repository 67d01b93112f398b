Run 018: release run of release 1.1
===================================

``make signoff SIGNOFF_RELEASE=--release SIGNOFF_THREADS=8`` was run at commit 1bde3bd from a clean checkout with an empty build folder, with the flow at eight threads, and ``make handoff RUN=018`` followed on its layouts.
A dry run of CI (``.ci/run`` from a clean clone of the same commit with an empty home folder, at low priority) ran beside it and passed in 17 minutes.
The release bars compare each level's main figures with those that run 017 recorded in ``runs/signoff.csv``.

The layouts took 4 minutes, and both came out byte-identical to the candidate's (the routed DEF of each level has the same checksum as in run 017).

Sign-off verdicts
-----------------

.. code-block:: text

   SIGNOFF PASS mpre_pass: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS inlet_mpre: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   signoff: both levels and every own check passed

The whole run took 57 minutes: the layouts 4, the partition's sign-off 14, the top's about 35, and the own checks the rest.
The record check passed at both levels against run 017's figures, and ``signoff/pending``'s one project row, ``clock_pin_transition``, did not stop the release bars.

.. list-table::
   :header-rows: 1

   * - Figure
     - mpre_pass
     - inlet_mpre
   * - Setup at SS, func
     - +53.0 ps
     - +28.6 ps (``bs_tready`` to ``u_output_beats.u_skid_gate``)
   * - Hold at FF, func
     - +11.0 ps
     - +17.9 ps
   * - Setup at SS, shift
     - +5,665.3 ps
     - +1,066.3 ps
   * - Register clock pin transition at TT, worst
     - 32.1 ps
     - 34.5 ps
   * - Worst data pin transition at SS
     - 68.6 ps
     - 85.6 ps
   * - IR drop, worst rail
     - VDD 0.40% (limit 0.5%)
     - VDD 0.40% (limit 1.5%)
   * - Mutants caught, all and control
     - 29 of 30, 18 of 20
     - 30 of 30, 18 of 20
   * - Coverage, lines and branches
     - 98.8%, 97.7%
     - 99.8%, 99.3%
   * - Cells at synthesis and placed
     - 27,713 and 38,901
     - 11,508 and 27,242 (233,130 with the eight partitions)
   * - Die
     - 138.24 x 87.21 um, 12,055.9 um2 (goal 12,100)
     - 711.666 x 188.46 um, 134,121 um2 (goal 134,500)

Own checks
----------

Every ``-fails`` twin refused its bad input.

.. code-block:: text

   clock-transition: worst 49.8 ps at SS at clock_trunk_8/A (clk trunk, limit 55 ps); over the limit SS 0, TT 0, FF 0
   clock-transition-fails: the check refused the weak clock_trunk_3, as it must
   flat-timing: worst setup +23.5 ps in func at slow at u_output_beats.u_skid_gate.u_icg/ENA,
                worst hold +11.6 ps in func at fast at u_pass0/u_rec_fifo.u_words.u_macro/wdata_in[10]
   flat-timing-fails: flat-timing refused the shorter clk period after writing its figures, as it must
   flat_timing: clk insertion delay 576.0 ps (limit 600), skew 38.9 ps (limit 100), 46490 registers
   flat_timing: clk_lite insertion delay 555.4 ps (limit 710), skew 2.6 ps (limit 100), 164 registers
   clock_layers: PASS: 2456.982 um of non-leaf clock wire in 78 nets, 2421.960 um on M5-M6, 35.022 um landing, 0.000 um outside
   clock_layers: PASS: 6788.733 um of non-leaf clock wire in 360 nets, 6604.695 um on M6-M7, 184.038 um landing, 0.000 um outside
   slvt_share: PASS: partition 5.90%, top 5.83%, block 5.89%, each at most 28%
   ir_sum: PASS: worst rail VDD at 0.8027 % over both levels, at most 2 %
   scan_shift: PASS mpre_pass: 5882 bits through 8 chains without a mismatch
   scan_shift: PASS inlet_mpre: 47172 bits through 8 chains without a mismatch
   four_state: PASS inlet_mpre: 2344 samples of control outputs, none X or Z
   floorplan_check: all checks pass   (both routed levels)

The top's clock-layer reroute routed 2 nets again (``clknet_0_clock_gate_local_1``, ``clock_gate_local_2``) ahead of 374 neighbours on the grade's layers M6 and M7, and left no clock wire off them.

Mutant checks
-------------

``make test`` in the CI dry run ran the single-copy checks of the residual mutants and the buffer premises, and ``make mutant-miters mutant-miters-fails`` was run at the release commit's files beside the release run (12 minutes):

.. code-block:: text

   mutant-proofs: residual_594: PASS at depth 20 in 49 s, want PASS
   mutant-proofs: residual_601: PASS at depth 20 in 51 s, want PASS
   mutant-proofs: residual_594_fails: FAIL at depth 20 in 1 s, want FAIL
   mutant-proofs: residual_601_fails: FAIL at depth 20 in 1 s, want FAIL
   mutant-miters: buffers_342: PASS at depth 20 in 190 s, want PASS
   mutant-miters: buffers_336: PASS at depth 20 in 234 s, want PASS
   mutant-miters: buffers_342_fails: FAIL at depth 20 in 156 s, first difference at step 12, want FAIL
   mutant-miters: buffers_336_fails: FAIL at depth 20 in 164 s, first difference at step 10, want FAIL

Hand-off
--------

``make handoff RUN=018`` wrote 35 views in 16 s into ``build/handoff`` with ``MANIFEST.txt`` (commit 1bde3bd, clean work tree, run 018), and its checks passed: all 496 clock-to-output tables of the top's models are fastest at FF and slowest at SS (``clk`` to ``bs_tlast`` at 20 ps and 10 fF: 686.1, 529.0 and 444.7 ps).
``make handoff-checks-fails`` saw each check refuse its bad copy.

What was not run
----------------

The sign-off command judges the SRAMs by their typical-only abstracts, so timing through them at SS and FF, their power and IR share, and their layout in the GDS are estimates.
The mutant checks are bounded at 20 cycles, and none is a full proof.
