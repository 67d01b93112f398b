Run 008: both levels to GDS and whole sign-off from a clean checkout
====================================================================

Commit 7cab0fd, a clean checkout, ``make signoff SIGNOFF_RECORD=--record SIGNOFF_THREADS=6`` with the flow at eight threads.
It builds the partition and the top to GDS, runs ``signoff run`` on the partition and then on the top, and then the project's own checks.
The layouts took about 35 minutes, the partition's sign-off 22 minutes and the top's 60 minutes, most of it the DRC deck.

Sign-off verdicts
-----------------

.. code-block:: text

   SIGNOFF PASS mpre_pass: 27 passed

   inlet_mpre:
   PASS  lock, placement, size, structure, grid, design, equiv, parasitics,
         crossings, corners, rtl, macros, clocks, exceptions, sdc, routing,
         power, bench, lvs, coverage, ir, gatesim, mutants
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 1626 pins over; worst u_ingress.even_record[19]$_DFF_P_/SE 0.2507 ns (at most 0.09)
   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.006761 ns, bs_tready to u_event_transfer.u_early_gate.u_icg/ENA; 2 of 8530 endpoints miss
   FAIL  constrained  18 of 19 items passed
         fail port_hold: 2 ports are timed against a clock for setup, with hold cut: rst_lite_n, rst_n
   FAIL  drc          3 of 5 items passed
         fail rule/M7.W.2: 1006 of 'Max. horizontal width of M7 : 640nm'; stock blocks have none
         fail rule/V6.S.1-2-3: 10452 of 'Min. spacing between V6 : 45nm'; stock blocks have none
   SIGNOFF FAIL inlet_mpre (not signed off): 25 passed; failed: drc, slack, electrical, constrained

The constraint failure came from the shift constraints of commit 0fa4e5f, which cut the reset pins' hold check in shift without a bound.
Commit 94c4e1a bounds them by one shift period as asynchronous inputs, and ``signoff run --early`` passes on the placed top with it, but no layout has been signed off with it yet.

Own checks
----------

``make signoff`` ended with ``signoff: not passed: inlet_mpre clock-layers-top flat-clock``, and every ``-fails`` twin refused its bad input.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Target
   * - Flat timing, func at SS
     - setup -7.2 ps (2 endpoints from ``bs_tready``), hold +32.4 ps
     - met
   * - Flat timing, func at FF
     - setup +245.2 ps, hold +5.0 ps
     - met
   * - Flat timing, shift at SS and FF
     - setup +1,544.5 ps, hold +32.4 ps and +5.0 ps
     - met
   * - Flat insertion delay at SS
     - clk 635.0 ps, clk_lite 518.4 ps
     - 600 ps, 710 ps
   * - Flat skew at SS
     - clk 218.5 ps over 46,470 registers, clk_lite 6.4 ps
     - 100 ps
   * - Clock layers
     - partition 0 um outside M5-M6 (2,817 um on them, 43 um of pin landings); top 20.8 um outside M6-M7 of 8,658 um
     - 0 um
   * - SLVT share
     - partition 5.2%, top 12.3%, all 5.7%
     - 28%
   * - Static drop, both levels
     - VDD 0.26% + 0.33% = 0.59%, VSS 0.26% + 0.41% = 0.68% (partition + top)
     - 2%
   * - Scan shift
     - partition 8 chains of 671, 5,880 bits; top 8 chains of 5,825, 47,112 bits; no mismatch
     - pass
   * - Four-state reset
     - no control output unknown after reset, both levels
     - pass
   * - Floorplan, routed
     - partition 53.8% at the floorplan; channels 2.538 um, spine 11.88 um
     - 54%, 12 um

Clock
-----

Every register group reaches its mean arrival of 519 ps within 13 ps after the pads: each column's registers and clock gates below their own roots, each column's partitions, and the ``clk_lite`` registers.
The insertion delay then misses by 35 ps and the skew by 118 ps, because the trees below the top's roots spread the top's own registers from 389 to 564 ps after the tree, while the partitions' registers lie within 146 +- 10 ps of their pins.
The next step is to even out the trees below the roots, which the tree builder does not do across a clock gate, or to cut the latest branches (the east block's gated trees, ``u_output_control`` and ``u_selector``).

DRC
---

The deck ran on 274 of the die's 1,368 windows.
Both rules that fail lie in the top's grid: the stacked vias from M6 to M9 land on M7 with the width of the 1.6-um M9 straps, over the 0.64-um limit of M7.W.2, and their V6 cuts keep pdngen's default pitch, under the 45 nm of V6.S.
The grid script needs an M6-M7 connection of its own with a wider cut pitch and landings within 0.64 um.
The partition's DRC passes.

Slew
----

The routed repair ended with 132 pins over its own limit, which it keeps 30% below 90 ps, while the sign-off command's extraction finds 1,626 pins over 90 ps.
The worst are scan flip-flops' SE pins on the scan_en tree in the west column, at 251 ps.
A scratch run that extracted every net in full in the repair and buffered the nets of ports under case analysis still left 1,638 misses, and it lost the buffers of test_mode into the partitions (1.58 ns), so it was not kept.
The difference between the two extractions on the spine's long nets is the next thing to measure.
