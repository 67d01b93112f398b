Run 024: release run of release 1.2, not passed
===============================================

``make signoff SIGNOFF_RELEASE=--release`` was run at commit 895b196 from a clean clone with an empty build folder, with the flow at eight threads, and ``make handoff RUN=024`` followed.
The clone stood in a folder beside which the locked limits could not be found at first; a link to them was added while the base top's sign-off ran, so the partition's and the base top's ``lock`` checks were not applicable and the ECO's ran.
A dry run of CI (``.ci/run`` from a clean clone of 1a42fc3 with an empty home folder, at low priority) ran beside it and passed in 27 minutes (1,619 s).

The run took 1 hour 55 minutes: the base layouts 5 minutes (both routed DEFs byte-identical to run 018's), the ECO stage and its clock layer step 41, the partition's sign-off 14, the base top's 36, the ECO's 24, and the own checks the rest.

Sign-off verdicts
-----------------

.. code-block:: text

   SIGNOFF PASS mpre_pass: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS inlet_mpre: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF FAIL inlet_mpre_eco1 (not signed off): 28 passed; failed: slack, electrical, record; not applicable: antenna, rebuilt, faults

   signoff: not passed: inlet_mpre_eco1 flat-timing-eco1

``signoff run --only lock`` on the partition's and the base top's configurations in the same clone at the same commit passed 2 of 2 items each.
Both base levels gave run 018's figures (setup +53.0 and +28.6 ps at SS, hold +11.0 and +17.9 ps at FF).

The ECO's failures
------------------

.. code-block:: text

   slack       setup/func/SS -0.21902 ns, u_result_stage0.g_lane[4].g_used.lane_fields[21]$_DFF_P_/QN to u_selector.info_entries[2]$_DFF_P_/D; 20 of 8782 endpoints miss, by 1.903 ns in all
   electrical  slew/func/SS 21 pins over; worst rebuffer8367/A 0.4488 ns (at most 0.09), eco1_u_selector._1095_/C2 0.4 ns
   record      setup_slack_ns -0.21902, recorded as 0.025055; power_mw 155, recorded as 7.6193

The worst path runs through two nets whose loads read 59.0 fF (``load_slew3577/Y``) and 52.4 fF (``load_slew17437/Y``): ``net17351`` is one of the 140 nets that the clock layer step of e93309b took up and routed again behind ``clock_trunk_net_9``, and ``net3577`` is not, so the router moved it to make way; both now take long ways round the mouth, where run 022's layout met setup and every slew limit.
The step's sessions in run 023 judged router violations, wiring faults and clock layers only, not timing, so this was not seen there.
The clock layer check itself passed on the ECO design (0.000 um outside M6-M7), and so did every other own check on it but ``flat-timing-eco1`` (-225.2 ps at SS, on the same endpoint); hold stayed at +17.9 ps at FF, and the goals passed (2,092 cells added, 5,870 nets rerouted).

The record check's ``power_mw`` item fails apart from the step: run 022 recorded 7.62 mW for the ECO's top, where this run and the base top (154.9 mW, run 018) read about 155 mW, 152 mW of it in the macros and partitions.
Run 022's figure was recorded in a build whose partition report judged an earlier GDS. After this run, ``signoff run signoff/inlet_mpre_eco1.toml --only power --record`` in that same build, on the same ECO layout as run 022's, read 7.6193 mW again, with the note that the partition's power is only what its Liberty states; so the low figure comes from the partition's views in that long-lived build folder, not from the ECO's layout, and a clean build reads 155 mW. Which of the build's partition views lacks the power was not read.
The ECO's figures are therefore to be recorded again before a release run.

``make handoff RUN=024`` wrote and checked views of the ECO's layout although its sign-off had failed: the target tests that its inputs exist, not that the layouts were signed off.
Those views are not a hand-off and were not kept.

What follows
------------

* b360d7c takes the clock layer step out of the flow, so that ``make route-top-eco`` gives run 022's layout again, which passes the sign-off command's slack and electrical checks but fails the clock layer check; ``signoff/pending`` row ``eco_layout`` is back.
* A step that reroutes at the mouth must time its result and take it back, or repair it, where setup or a limit gets worse.
* Release 1.2 is not made; release 1.1 stays the signed-off release.
