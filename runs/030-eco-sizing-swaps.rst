Run 030: sizing passes and flavour swaps in the ECO stage (trials 37 to 39)
============================================================================

Run 029's layout missed the data slew limit on two pins at the spine's east mouth (93.0 and 92.7 ps against 90 ps at SS), after one sizing step whose routes had lengthened other nets there.
This run tried sizing in passes, and then a faster threshold flavour of each driver in place of a larger cell.
Each trial ran ``make route-top-eco`` in the main build folder at eight threads on release 1.1's routed top, and its layout was judged with ``signoff run signoff/inlet_mpre_eco1.toml --only parasitics,electrical,slack --out build/signoff/eco-NN -j 14``.
Every trial took the steps of run 029 up to repair round 3, which was again taken back after its 16 nets at the mouth went about 190 um round, so each layout differs from run 029's only in its sizing.

.. list-table::
   :header-rows: 1

   * - Trial
     - Commit
     - Sizing
     - Outcome
   * - 37
     - c63c180 with the sizing passes uncommitted (committed with the flavour step as 31ce3c1)
     - up to three passes of larger cells, two more after the start nets' round
     - pass 1 as run 029 (three drivers to BUFx5 and BUFx8), pass 2 sized the two buffers that drove run 029's misses, and its route lengthened ``net17117`` to 59.3 um for a 38 um span; passes 3 and 4 sized its driver ``load_slew17203`` to BUFx8, and both routes left markers at the mouth and were taken back. Sign-off (eco-39): setup +14.3 ps at SS, hold +17.9 ps at FF, electrical fails on ``eco1_u_selector._1249_/B2`` and ``/B3`` at 94.1 ps
   * - 38
     - 31ce3c1
     - each driver first takes its own cell in SLVT
     - pass 1 swapped the three drivers of round 2's misses (``load_slew17121``, ``load_slew17897``, ``load_slew17974``) and left 0 limit misses in the stage's timer, but it swapped them inside an incremental global route, whose end took the wires off their six nets; the final extraction stopped on the opens (RCX-0577), and no layout was written
   * - 39
     - 92fd233
     - trial 38 with the swaps outside the incremental global route
     - the same three swaps, 0 limit misses and -8.6 ps of setup in the stage's timer, and a layout. Sign-off (eco-40): electrical, parasitics and slack pass (worst data pin ``rebuffer8367/A`` 87.2 ps at SS, setup +19.0 ps at SS, hold +17.9 ps at FF); ``clock-transition-eco1`` passes at 49.7 ps at SS (``clock_trunk_8/A``), 0 pins over at SS, TT and FF

Trial 39's stage summary: 2,225 cells added (981 from the patch, 27 repeaters, 1,217 by repair), 796 removed, 0 resized, 0 moved, 3,488 nets rerouted, 86 new flops, no net off its routing rule's layers, and the [frozen] table written from its listing is unchanged.
It ran 62 minutes, most of them in repair round 3, whose route is still taken back.

.. code-block:: text

   repair round 2: limit misses at load_slew17122/A 101.6, load_slew17128/A 96.5, eco1_u_selector._1004_/A 95.7, load_slew17897/Y 92.8
   sizing: load_slew17121 from BUFx3_ASAP7_75t_R to BUFx3_ASAP7_75t_SL, for load_slew17122/A at 101.61 against 90.00
   sizing: load_slew17897 from BUFx2_ASAP7_75t_R to BUFx2_ASAP7_75t_SL, for load_slew17128/A at 96.53 against 90.00
   sizing: load_slew17974 from BUFx3_ASAP7_75t_R to BUFx3_ASAP7_75t_SL, for eco1_u_selector._1004_/A at 95.72 against 90.00
   sizing: worst setup -8.6 ps, worst hold 17.9 ps, 0 limit misses
   final: worst setup -8.6 ps, worst hold 17.9 ps, 0 limit misses

What it showed
--------------

At the spine's east mouth a larger cell is a new route: the legalizer moves the wider cell, and the nets round it are routed again where the blockages and the tree's upper nets leave few M6 tracks.
In trial 37 a route that closed lengthened another net (``net17117``, 38 um apart, 59.3 um of wire, 94.1 ps at the load in sign-off's timing), and the two routes that sized its driver left markers that relief at the markers did not clear.
The same cell in SLVT has the same pins, so its wires stay: a scratch timing of trial 37's layout with sign-off's parasitics read ``eco1_u_selector._1249_/B2`` at 94.2 ps with ``load_slew17203`` as a BUFx3 in RVT, 81.9 ps in LVT, 75.1 ps in SLVT and 82.3 ps as a BUFx4 in RVT.
The swap must not happen inside an incremental global route: its end takes the wires off the nets of every cell changed within it, which trial 38 showed as six opens at the final extraction, while the stage's own timer, extracting the unwired nets, read no miss.
The stage now stops when a swap leaves a net of its cell without wires; in a scratch session on trial 39's layout, with ``net17116``'s wire destroyed first, the swap step refused ``load_slew17202`` ("net17116 lost its wires"). That guard reads the wires right after the swap, so a loss at a later incremental route's end would pass it, and the final extraction's open check is what stopped trial 38.

The release clone (``/work/rel12``, beside the locked limits, its build folder begun empty at 97ccbb1) built the stage of 92fd233 at the same time, and its DEF is byte-identical to trial 39's.

What follows
------------

The layout meets every limit that the partial sign-off and ``clock-transition-eco1`` judge, so the release run of release 1.2 follows (run 031), without a record run: the stage's figures lie near run 027's (2,225 cells added against 2,227), which lay within the record check's bars of run 026's recorded figures.
