Run 031: release run of release 1.2 (2f5babb)
=============================================

A clean clone of main beside the locked limits (``/work/rel12``), with a build folder that began empty, built the partition's and the base top's layouts at 97ccbb1 (``make route-pass views-pass route-top``, 8 threads), and the ECO's layout at 92fd233 (``make signoff-layouts``), at the same time as trial 39 of run 030 in the main build; its ECO DEF is byte-identical to trial 39's.
The clone then moved to 2f5babb, whose changes since 92fd233 are documents, run records and ``signoff/pending``, so every stage key held and no layout was built again, and ran ``make signoff SIGNOFF_RELEASE=--release SIGNOFF_THREADS=14`` (57 minutes) and ``make handoff RUN=031``.

.. code-block:: text

   SIGNOFF PASS mpre_pass: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS inlet_mpre: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS inlet_mpre_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   eco-frozen-current: signoff/inlet_mpre_eco1_frozen.toml matches the stage's listing
   flat-timing: worst setup +19.1 ps in func at slow at u_selector.info_entries[0]$_DFF_P_/D, worst hold +11.6 ps in func at fast at u_pass0/u_rec_fifo.u_words.u_macro/wdata_in[10], over func and shift at fast and slow
   clock-transition: worst 49.7 ps at SS at clock_trunk_8/A (clk trunk, limit 55 ps); over the limit SS 0, TT 0, FF 0
   slvt_share: PASS: partition 5.90%, top 5.47%, block 5.86%, each at most 28%
   ir_sum: PASS: worst rail VDD at 1.467 % over both levels, at most 2 %
   scan_shift: PASS inlet_mpre: 47247 bits through 8 chains without a mismatch
   signoff: every level, the ECO and every own check passed
   handoff_manifest: wrote build/handoff/MANIFEST.txt: 35 files, commit 2f5babb4a51d, clean, run 031

The ECO's figures from the sign-off command's report: setup +19.0 ps at SS (``u_result_stage0.g_lane[5].g_used.lane_fields[22]`` to ``u_selector.info_entries[0]``), hold +17.9 ps at FF, worst data pin ``rebuffer8367/A`` 87.2 ps at SS against 90, 2,225 cells added, 796 removed, 0 resized or moved, 5,765 nets rerouted (the command's count), cell area 3,679.5 um2, wire 392,190 um, power 101.6 mW, static IR 1.063% at the top, 0 DRC markers, 0 router violations, frozen 0 changes, record within its bars of run 026's figures (``runs/signoff.csv`` is not rewritten by a release run).
Flat over both levels, ``clk`` insertion delay is 577.9 ps and skew 40.8 ps over 46,575 registers; ``clk_lite`` 555.4 ps and 2.6 ps.
``release-layouts`` finds both base levels' routed DEFs equal to run 018's.

Release 1.2 is commit 2f5babb.
