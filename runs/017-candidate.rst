Run 017: release candidate with the new clock network and scan chains
======================================================================

``make signoff SIGNOFF_RECORD=--record SIGNOFF_THREADS=8`` was run at commit 69a75e5 on the layouts of run 016's trial 10, which the build folder held with every stage key matching that commit.
The partition's layout is identical to release 1.0's.
The whole run took 51 minutes, the partition's sign-off about 16 of them.
Its figures went to ``runs/signoff.csv`` (commit 0d98778), because the top's exception count, setup slack and cell count moved by more than the record check's 2%.

Sign-off verdicts
-----------------

.. code-block:: text

   SIGNOFF PASS mpre_pass: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS inlet_mpre: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   signoff: both levels and every own check passed

The top's timing figures, against release 1.0's run 015:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 015
     - Run 017
   * - Setup at SS, func
     - +15.3 ps
     - +28.6 ps
   * - Hold at FF, func
     - +15.2 ps
     - +17.9 ps
   * - Exceptions, endpoints they cover
     - 14, 442
     - 12, 426
   * - Synthesized and placed cells
     - 11,523 and 25,621
     - 11,508 and 27,242
   * - Worst register clock pin at TT (sign-off)
     - 31.4 ps
     - 34.5 ps
   * - Static IR drop, VDD and VSS
     - 0.35%, 0.37%
     - 0.40%, 0.37%

Synthesis reads the functional SDC, which lost the two scan exceptions, so the top's netlist differs from release 1.0's by 15 cells.
The assertion change in the top's RTL alone leaves the synthesized netlist byte-identical, and the register check of the sign-off command passes on the new one.

Own checks
----------

.. code-block:: text

   clock-transition: worst 49.8 ps at SS at clock_trunk_8/A (clk trunk, limit 55 ps); over the limit SS 0, TT 0, FF 0
   flat_timing: clk insertion delay 576.0 ps (limit 600), skew 38.9 ps (limit 100), 46490 registers
   flat_timing: clk_lite insertion delay 555.4 ps (limit 710), skew 2.6 ps (limit 100), 164 registers
   flat-timing: worst setup +23.5 ps in func at slow at u_output_beats.u_skid_gate.u_icg/ENA,
                worst hold +11.6 ps in func at fast at u_pass0/u_rec_fifo.u_words.u_macro/wdata_in[10]
   flat-timing-fails: flat-timing refused the shorter clk period after writing its figures, as it must
   clock_layers: PASS: 6788.733 um of non-leaf clock wire in 360 nets, 6604.695 um on M6-M7, 184.038 um landing, 0.000 um outside
   scan_shift: PASS inlet_mpre: 47172 bits through 8 chains without a mismatch
   ir_sum: PASS: worst rail VDD at 0.8027 % over both levels, at most 2 %

Worst clock pin of each stage, flat over both levels:

.. list-table::
   :header-rows: 1

   * - Stage
     - SS
     - TT
     - FF
     - Worst pin
   * - trunk
     - 49.8
     - 47.7
     - 48.2
     - ``clock_trunk_8/A``
   * - tap
     - 44.4
     - 42.4
     - 42.9
     - ``clock_tap_0/A``
   * - gate root
     - 45.2
     - 42.7
     - 42.7
     - ``clock_gate_root_east/A``
   * - tree
     - 47.7
     - 42.5
     - 41.1
     - ``clkbuf_leaf_0_clock_local_0/A``
   * - partition
     - 43.3
     - 38.2
     - 37.0
     - ``u_pass3/clkbuf_leaf_1_clk/A``
   * - root
     - 31.6
     - 28.3
     - 27.3
     - ``clock_root_west/A`` (78.3 ps at SS in release 1.0)

Mutants
-------

The partition's draw caught 29 of 30 and 18 of 20 control mutants, the top's 30 of 30 and 18 of 20.
The survivors are the five of release 1.0: ``mpre_residual.sv`` line 594 (number 22) and ``mpre_parser.sv`` line 373 (96) and ``mpre_bs_buffers.sv`` line 342 (106) in the partition's draw, ``mpre_bs_buffers.sv`` line 336 (90) and ``mpre_residual.sv`` line 601 (98) in the top's.
The mutant of ``mpre_packer.sv`` line 52 is caught by the ``errors`` run at 1,334 cycles against a bound of 1,168.

What was not run
----------------

The bounded mutant checks (``make mutant-proofs``, ``mutant-lemmas-buffers`` and ``mutant-miters``) were run on their branch before this run, not in it.
No hand-off views were written from this run.
