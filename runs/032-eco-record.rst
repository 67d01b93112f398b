Run 032: record run of the ECO's sign-off on release 1.2's layout
==================================================================

After release run 031, ``signoff run signoff/inlet_mpre_eco1.toml -j 14 --record`` ran at 33d6a62 in the main build folder, whose ECO layout is trial 39's of run 030 (the stage of 92fd233), byte-identical to the layout that run 031 signed off (22 minutes).

.. code-block:: text

   SIGNOFF PASS inlet_mpre_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
   N/A   record       16 figures were written to runs/signoff.csv, not compared

It rewrote the ECO's rows of ``runs/signoff.csv``, which held run 026's figures of an earlier layout of the stage: cell area 3,716.31 to 3,679.48 um2, wire 393,062 to 392,190 um, power 101.65 to 101.62 mW, setup +30.1 to +19.0 ps, hold +17.2 to +17.9 ps; the other eleven are unchanged.
Release run 031 had compared its figures with run 026's and its record check passed; this run came after it, so release 1.2's commit holds run 026's rows, and later runs compare with these.
