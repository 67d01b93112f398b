Run 020: the top's ECO stage on release 1.1's routed top
=========================================================

The ECO of release 1.2 changes only the top.
Its stage (``make route-top-eco``) synthesizes the patched RTL, copies the fan-in cones of the registers and endpoints that differ into release 1.1's routed database, places the new cells with every start cell locked, clocks and chains the new flip-flops from the existing tree, routes incrementally, repairs, fills and writes the views.
This record covers the trials on commits a16eb2d to bfe6b43, all on the base layouts that ``make route-top`` rebuilt byte for byte (``release-layouts`` passed: both routed DEFs equal run 018's).
No trial reached a layout that passes sign-off, so release 1.2 is not made.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Patch
     - Cones
     - First detailed route
     - After repair
   * - 1
     - whole closing records written into the store, queue in the selector
     - 632 endpoints, 1,092 gates, 82 flops
     - 5,699 violations (global route up to 233% at the spine's east end, x 635 um, y 91 um)
     - not reached
   * - 2
     - 31 store bits rewritten, queue in the selector, commit waiting on the queue
     - 265 endpoints, 902 gates, 83 flops
     - 81 violations at the spine's east end; 44 new flops clocked from spine leaves up to 222 um away
     - not reached
   * - 3
     - commit no longer waits on the queue, queue in the west column
     - 245 endpoints, 826 gates, 83 flops
     - 0 violations, but the queue's flops were placed between the ingress and the selector and clocked from leaves 300 to 560 um away (1,723 violations in the first iteration, mostly M6 shorts)
     - stopped
   * - 4
     - queue inside the ingress, leaves take new sinks up to 28
     - 245 endpoints, 877 gates, 84 flops, 694 cells swept
     - 0 violations
     - 411 cells added; the stage's own timer reads setup -16.9 ps and 886 limit misses
   * - 5
     - pop registered in the west, slew repair on loaded start nets
     - 162 endpoints reconnected, 840 gates, 85 flops, 692 swept
     - 1 short on M6 at x 633 um, y 93 um; routing its two nets again left them open, also after a pin of each was reconnected to mark them for the incremental global route
     - not reached

Sign-off of trial 4
-------------------

The sign-off command ran on trial 4's layout with ``--only parasitics,slack,electrical,frozen`` (``build/signoff/eco-try1``):

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 875 pins over; worst eco1_u_selector._1214_/B2 0.6602 ns (at most 0.09)
   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.046449 ns (at least 0), u_selector.verdict_pop$_DFF_P_/QN to u_ingress.u_verdicts.head_rejected$_DFF_P_/D; 3 of 8780 endpoints miss
   figures: setup_slack_ns=-0.046449 hold_slack_ns=0.017911

The frozen check found no change to ports, pins, pin order, outline, placement or clock tree beyond the listed exceptions (694 removed cells and 84 new sinks), and hold stayed at release 1.1's +17.9 ps.
The slew misses come from the cone copy: a copied cone takes its inputs from the drivers themselves, ahead of their repair buffers, so a result-stage register (``u_result_stage0`` lane fields) drove a new wire to the east column, and the repair was not allowed to buffer start nets.
The setup miss is the pop that crosses the die into the queue's entry select.
Trial 5 registers the pop in the west and lets the slew repair buffer the start nets whose pins changed, but its first detailed route did not close.

Function of the patched design
------------------------------

The sign-off command's function checks ran on the ECO's configuration with the patched RTL and tests (``--only lock,design,bench,coverage,mutants``, ``build/signoff/eco-function``, commit 2dcabad's patches):

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     lines 99.779 % (2708 of 2714), branches 99.357 % (1237 of 1245)
   PASS  mutants      all 30 of 30 caught, control 18 of 20 caught
   figures: bench_slice_overrun_cycles=0 bench_target_gap_bytes=2

The ``mixed`` run holds the throughput bound for every good slice, including a long slice right after a rejected one.
The E1 to E4 cases that fail on release 1.1 (run 019) pass here.
Gate-level simulation, equivalence, the register check and the layout checks were not run on an ECO layout, and none of the project's own checks ran on the ECO design.

What is next
------------

* Close the ECO's first detailed route at the spine's east end. Routing the nets of the last violations again must give them global routes first, which the incremental global route does not do for a net whose pins did not change.
* Judge the slews and the pop's setup after the repair of trial 5, then run the whole sign-off of ``signoff/inlet_mpre_eco1.toml``, the ECO's own checks and a release run.
