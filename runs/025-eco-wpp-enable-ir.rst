Run 025: WPP bits, ENABLE across a core reset, IR on the stated basis, and the ECO's clock nets held
====================================================================================================

This record covers the work on 6a7535f and later that joined release 1.2's ECO: two RTL faults of the top mended in the ECO's RTL patch with a bench test each, the static IR check moved to the specification's macro power and to the top's bumps, and ECO stage trials 21 to 25 on a machine rebuilt from the committed files.
The base layouts were rebuilt from scratch (``make route-pass views-pass route-top``) and ``make release-layouts`` found both routed DEFs equal to run 018's.

End of CTU bits without WPP
---------------------------

An end of CTU element with value bit 1 (row end) or bit 2 (sync) in a slice whose header does not enable WPP made every pass code end_of_subset_one_bit, align and start a new substream, so such a slice did not decode.
The ingress now clears value bits 1 and 2 of every end of CTU element in a slice without WPP, after the slice rules have judged the record, so the fault "end of slice whose element also marks a row end" stays judged in every slice (ECO RTL patch, 9da6f03).
The partitions are unchanged, so the ECO stays a top-only change.

The test patch adds the case ``ctu_end_bits`` (eight two-CTU I slices at QP 30 and target 0 with values 2, 6 and 4, five without WPP and three with), run after ``wpp``.
On the ECO's RTL before the mend the bench gave 16 errors, four for each slice with value 2 or 6:

.. code-block:: text

   ERROR cycle 24768: slice ctu_end_bits/0 beat 0: got last 0 keep ff data 00000000007f1004, expected last 0 keep ff data 00000000007f0002
   ERROR cycle 24775: slice ctu_end_bits/0: beat 2 past the expected 2 without tlast
   ERROR cycle 24775: slice ctu_end_bits/0: descriptor size 4 pad 0 pass 7 offset 7 status 1, expected 2 0 7 7 1
   ERROR cycle 24775: slice ctu_end_bits/0: 3 beats, expected 2

With the mend every slice gives the reference model's output (descriptor 0x0000_0000_007F_0002 and bytes 0x5D 0x40 without WPP).

ENABLE across a core reset
--------------------------

The ingress kept a copy of CTRL.ENABLE that a core reset set to 1, and its first ``rec_tready`` out of reset came from that value, so a slice offered during a core reset was accepted while CTRL read 0.
The ingress now reads the register directly, which keeps its value through a core reset, and ``rec_tready`` still returns 7 cycles after ``rst_n`` rises (9da6f03).
The test in ``reset_core`` clears ENABLE ahead of a minimum core reset and then by writes whose responses fall from 3 cycles before to 6 cycles after the release, with a header offered throughout.
Before the mend each of its ten trials failed, for example:

.. code-block:: text

   ERROR cycle 27302: first record of slice basic/0 accepted while ENABLE is 0

With the mend each trial reports the header still held, and the slice leaves once ENABLE is written 1.
The whole bench, coverage (lines 99.78%, branches 99.36%) and mutants (30 of 30, control 18 of 20) pass on the patched RTL; no mutant of this draw fell on the changed lines.

Static IR on the stated basis
-----------------------------

Neither level's configuration had a ``[power]`` table, so the drop took the SRAM abstracts' own Liberty power, and the top was fed over every M9 strap.
The command adds ``power.macro_mw`` to a macro's Liberty power and has no setting that replaces it, so the partition's SRAMs count at their Liberty power plus 1.5 mW each, which bounds the drop at the stated 1.5 mW from above.
At the top each partition counts at 11.0 mW (its logic's 4.99 mW from its own workload, where 13.43 of its 18.42 mW are the SRAMs' Liberty power, plus four SRAMs at 1.5 mW), each record store at its Liberty power plus 3 mW, and the feed is the floorplan's bump points (46 VDD and 44 VSS points on M9, 50 um pitch).

.. list-table::
   :header-rows: 1

   * - Level and basis
     - Power
     - VDD drop
     - VSS drop
   * - partition, Liberty power (before)
     - 18.42 mW
     - 0.404%
     - 0.309%
   * - partition, SRAMs plus 1.5 mW
     - 24.42 mW
     - 0.404%
     - 0.318%
   * - top, straps, abstracts' power (run 018)
     - 154.9 mW
     - 0.40%
     - 0.37%
   * - top, bumps, each partition at its run's 24.42 mW
     - 208.9 mW
     - 2.259%
     - 2.115%
   * - top, bumps, each partition at 11.0 mW
     - 101.5 mW
     - 1.049%
     - 1.049%

Both levels meet their shares (0.5% and 1.5%), and the drops add up to 1.45% on VDD and 1.37% on VSS against 2%.
The partition's recorded power rises with the table, so its ``record`` check failed (24.42 against 18.42 mW) until the record run.

ECO stage trials
----------------

Trials 21 to 25 ran the stage on the rebuilt base top at 8 threads, with the patches of 48b5d77.

.. list-table::
   :header-rows: 1

   * - Trial
     - Stage change
     - Stage's own reading (setup, hold, limit misses)
     - Sign-off (--only parasitics, slack, electrical, routing)
     - Clock layers
   * - 21
     - the committed stage
     - +8.8 ps, +17.9 ps, 4
     - not run
     - ``clock_trunk_net_9`` off its layers
   * - 22
     - the 360 clock nets above the leaves held as drawn in each detailed route
     - +5.8 ps, +17.9 ps, 22
     - setup +24.7 ps, hold +17.2 ps; 10 slew pins at SS (worst 100.1 ps)
     - pass, 0.000 um outside
   * - 23
     - 22 and one repair round for the limit misses alone
     - +12.8 ps, +17.9 ps, 8
     - setup +30.1 ps, hold +17.2 ps; 1 slew pin at SS (``rebuffer8368/A`` 92.6 ps)
     - pass
   * - 24
     - 23 and a second such round for the start nets that the first opened
     - -14.0 ps, +17.9 ps, 19
     - not run
     - not run
   * - 25
     - 23, and the start nets that still miss buffered alone as a trial
     - +12.8 ps, +17.9 ps, 7
     - setup +30.1 ps, hold +17.2 ps; no pin over a limit; frozen and goals pass
     - pass

Holding a wire means setting it aside (``detach``) and drawing its shapes as special wiring of the same net, which the router routes round and never moves; after the route the special wiring is removed and the same wire attached again, so the held nets' wires equal the start layout's.
The other ECO nets then take other ways: in trial 22 the repairs added 1,589 cells in their first round (1,100 in trial 21), met setup and hold, and left 49 limit misses, which the sizing step brought to 22 because the stage gave no round to limits alone once timing was met.
In trial 24 the second limits round's 13 buffers on the spine's approach to its east mouth cost 42 ps of setup, so it is not in the stage.
The last miss of trial 23 hangs on ``net3581``, a start net from ``load_slew3581`` (BUFx8, x 602.7 um) to ``rebuffer8368`` (x 661.3 um) across the mouth, which the router took round the new wires; its row is full, so the start buffer cannot be sized in place.

Trial 25 buffers ``net3581`` alone with one cell, with every other signal net held, routes it clean and keeps the round, since setup and hold stay at +12.8 and +17.9 ps and the misses of the stage's timer fall from 8 to 7; sign-off then finds no pin over its limit.
The stage of trial 25 is the committed one; ``make eco-frozen`` from its listing gives 796 removed cells and 86 new clock sinks, and its [frozen] figures are cells_added 2,665, cells_removed 796, cells_resized 0, cells_moved 0 and nets_rerouted 6,042 (3,928 nets whose pins the stage changed, trial 23's figure).
The ECO's goals follow from the new patch: 981 cells (895 copied gates and 86 flops) x 2.37 x 1.5 = 3,487, so at most 3,500 cells added, and at most 7,900 nets rerouted (3,928 and one neighbour each).
