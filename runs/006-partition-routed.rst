Run 006: the partition routed and signed off but for two mutants
==================================================================

Commit c40b0a3, a clean checkout built with ``make route-pass views-pass`` at four threads, then ``signoff run signoff/mpre_pass.toml --record`` at six.
The partition went from synthesis to GDS in about three minutes.

Clock tree
----------

The first tree, with the tree builder's RVT buffers, reached the registers in 292 to 309 ps at SS with the grade's derates, against the partition's 240 ps share.
Its path ran through six buffer stages of 40 to 58 ps each, one of them below the clock gate:

.. code-block:: text

      49.2   61.9 ^ clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_R)
      53.4  115.3 ^ clkbuf_leaf_0_clk/Y (BUFx10_ASAP7_75t_R)
      37.6  152.9 ^ clkbuf_leaf_6_clk/Y (BUFx12f_ASAP7_75t_R)
      27.9  180.8 ^ u_parser.u_record_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
      42.8  223.6 ^ clkbuf_0__05674_/Y (BUFx5_ASAP7_75t_R)
      57.6  281.2 ^ clkbuf_leaf_2__05674_/Y (BUFx8_ASAP7_75t_R)

The tree's buffers were then taken from the SLVT flavour, which is about a third faster at SS and adds 292 cells to a share that stays under 6%.
The insertion delay fell to 199 to 217 ps including the port's driving cell, and to 160 to 184 ps (mean 173 ps) from an ideal edge at the clock pin, which the views record for the top.
Hold buffers fell from 2,606 to 2,131, since the shorter tree has less derate spread between its branches.

The first routed tree also had 14 um of clock wire on M3 and M4, on nets from buffers into clock gates: the router applies its clock layer range only to clock nets without a clock pin among their loads, and a gate's clock pin counts as one.
A hook before global routing now gives every clock net above the leaves M5 and M6 by name, and the clock-layer script then found 0 um outside the layers (2,818 um on M5 and M6, 44 um within 1 um of pins).

Static drop
-----------

The first whole run failed ir at 0.68% (VDD) and 0.76% (VSS) against the partition's 0.5%, both worst at the 8.36-um context bank, which met only one or two of the 5.4-um M5 straps.
A macro grid with M5 straps every 1.08 um over the macros brought the drop to 0.47%.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First routed run
     - Run 006
   * - Setup slack, SS (signoff)
     - +52 ps
     - +34 ps
   * - Hold slack, FF (signoff)
     - +11 ps
     - +11 ps
   * - Insertion delay, skew (signoff)
     - 
     - 174 ps, 14 ps
   * - Clock slew
     - 
     - 31.6 ps
   * - Static drop
     - 0.76%
     - 0.47%
   * - Router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - Utilization (cells, taps and macros over the core)
     - 54.0% at the floorplan
     - 61.4% routed

The sign-off run's verdicts:

.. code-block:: text

   PASS  placement, grid, size, structure, design, lvs, equiv, crossings,
         parasitics, electrical, slack, corners, routing, exceptions,
         constrained, clocks, sdc, coverage, power, rtl, bench, macros,
         gatesim, ir, drc
   FAIL  mutants      1 of 2 items passed
         fail control: 65 % (at least 70), 13 of 20 caught
   SIGNOFF FAIL mpre_pass (not signed off): 26 passed; failed: mutants

The partition's own draw of mutants leaves seven control mutants and two others uncaught, among them an SRAM address bit above 1 KiB and a context bank write address bit.
They needed better tests and were listed in ``signoff/pending`` until the partition bench gained the ``long_codes`` and ``held_output`` runs.
The partition's draws in run 008 caught 29 of 30 and 18 of 20 (run 012).
The first whole run also failed gatesim, on the top's handover assertion, which judged registers from their random start values before reset; it now waits for both reset pins.
