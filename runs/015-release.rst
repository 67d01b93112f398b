Run 015: release run
====================

``make signoff SIGNOFF_RELEASE=--release SIGNOFF_THREADS=6`` was run at commit b58a925 from a clean checkout with an empty build folder, with the flow at eight threads, and ``make handoff RUN=015`` followed on its layouts.
The layouts took 6 minutes, the partition's sign-off 35 minutes and the top's 72, with a dry run of CI at six jobs on the same commit beside it.
The release bars compare each level's main figures with those that run 014 recorded in ``runs/signoff.csv``.

A first start at 2dbfd1a gave both ``--record`` and ``--release``, which the sign-off command refuses as a configuration error at both levels.
Its layouts were the same as this run's, and its clock-layer check passed, but nothing was signed off in it.
Commit b58a925 takes run 014's record and says in the Makefile that the two options go in separate runs.

Sign-off verdicts
-----------------

.. code-block:: text

   SIGNOFF PASS mpre_pass: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS inlet_mpre: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   signoff: both levels and every own check passed

Own checks
----------

From ``make signoff`` at b58a925; every ``-fails`` twin refused its bad input.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Target
   * - Flat timing, func at SS and FF
     - setup +17.5 ps and +310.4 ps, hold +34.4 ps and +11.6 ps
     - met
   * - Flat timing, shift at SS and FF
     - setup +1,054.3 ps and +1,491.0 ps, hold +34.4 ps and +11.6 ps
     - met
   * - Flat insertion delay at SS
     - clk 592.1 ps, clk_lite 571.6 ps
     - 600 ps, 710 ps
   * - Flat skew at SS
     - clk 47.9 ps over 46,490 registers, clk_lite 2.6 ps
     - 100 ps
   * - Clock layers
     - partition 0 um outside M5-M6 of 2,457 um; top 0 um outside M6-M7 of 7,094 um
     - 0 um
   * - SLVT share
     - partition 5.90%, top 3.02%, both levels 5.68%
     - 28%
   * - IR added up over both levels
     - VDD 0.75% (partition 0.40%, top 0.35%), VSS 0.68% (0.31% and 0.37%)
     - 2%
   * - Scan shift
     - partition 5,882 bits through 8 chains, top 47,172 bits through 8 chains, no mismatch
     - no mismatch
   * - Four-state reset run
     - no unknown control output at either level (1,024 and 2,344 samples)
     - none
   * - Floorplan check, routed
     - utilization 53.7% at the floorplan, channels 2.160 um, spine 11.880 um, pins and chains as planned
     - pass

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - mpre_pass
     - inlet_mpre
   * - Setup at SS, func
     - +53.0 ps
     - +15.3 ps
   * - Hold at FF, func
     - +11.0 ps
     - +15.2 ps
   * - Setup at SS, shift
     - +5,665.3 ps
     - +1,054.1 ps
   * - Register clock pin transition, worst
     - 32.1 ps
     - 31.4 ps
   * - Worst transition, any pin at SS
     - 68.6 ps
     - 87.8 ps
   * - IR drop, worst rail
     - VDD 0.40% (limit 0.5%)
     - VSS 0.37% (limit 1.5%)
   * - Mutants killed, all and control
     - 29 of 30, 18 of 20
     - 30 of 30, 18 of 20
   * - Coverage, lines and branches
     - 98.8%, 97.7%
     - 99.8%, 99.3%
   * - Cells at synthesis and placed
     - 27,713 and 38,901
     - 11,523 and 25,621 (233,145 with the eight partitions)
   * - Die
     - 138.24 x 87.21 um, 12,055.9 um2 (goal 12,100)
     - 711.612 x 188.46 um, 134,110 um2 (goal 134,500)

Testbench
---------

The top bench passed its 16 runs on the RTL and the partition bench its 8, and the gate-level runs passed at both levels (24 of 24 and 10 of 10 items).
The reset runs report what they covered:

.. code-block:: text

   reset_core  rst_n swept across SLICES_IN, offsets -10 to 17: ----111111111111111111
   reset_core  rst_n swept across SLICES_OUT and STATUS, offsets -10 to 17: ----001111111111111111
   reset_core  49 core and 2 AXI4-Lite resets; rec_tready timed after 48 core releases
   reset_lite  rst_lite_n swept across SLICES_IN, offsets -34 to 26: 11111111111000000000000000000000000
   reset_lite  rst_lite_n swept across SLICES_OUT and STATUS, offsets -34 to 26: 11111111111110000000000000000000000
   reset_lite  2 core and 74 AXI4-Lite resets; AXI4-Lite readies checked at 148 clk_lite edges after releases
   reset_both  both resets at phases 0 to 3 of clk_lite, registers checked after each
   lite        writes completed 49 with both channels together, 17 address first, 18 data first;
               10 reads accepted with a write of the same register

Hand-off
--------

``make handoff RUN=015`` wrote 35 views in 24 s into ``build/handoff`` with ``MANIFEST.txt`` (commit b58a925, clean work tree, run 015), and its checks passed: the merged GDS has ``inlet_mpre`` as its one top cell, the abstract's pins and supply match the layout, and all 496 clock-to-output tables of the top's models are fastest at FF and slowest at SS (``clk`` to ``bs_tlast`` at 20 ps and 10 fF: 646.1, 488.9 and 403.3 ps).
``make handoff-checks-fails`` saw each check refuse its bad copy.

Surviving mutants
-----------------

The partition's draw leaves ``mpre_residual.sv`` line 594 (all) and ``mpre_parser.sv`` line 373 and ``mpre_bs_buffers.sv`` line 342 (control); the top's leaves ``mpre_bs_buffers.sv`` line 336 and ``mpre_residual.sv`` line 601 (control).
The release notes give the reasoning for each. The mutants of ``mpre_packer.sv`` line 52 and ``mpre_output_beats.sv`` line 152, which survived in run 013, are killed by the testbench cases of commit 1f0d9d8.

What was not run
----------------

The sign-off command judges the SRAMs by their typical-only abstracts, so timing through them at SS and FF, their power and IR share, and their layout in the GDS are estimates.
The clock root and trunk inputs were measured in a session of the flow's timer on this layout at SS: up to 78.3 ps at ``clock_root_west/A``, where the sign-off command's electrical check judges every pin against 90 ps.
