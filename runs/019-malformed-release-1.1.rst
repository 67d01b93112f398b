Run 019: malformed slices on release 1.1
========================================

Release 1.2 makes a malformed slice leave as its descriptor beat alone (0x0000_0000_00C0_0000, status 3), so that no other slice is disturbed.
The reference model now judges every slice against the record rules and gives the rejected descriptor for the first fault it finds.
The case generator writes one case per fault kind, the four reproduction cases ``reject_e1`` to ``reject_e4``, back-to-back rejections behind a held output (``reject_back_to_back``), faults at record 511 (``reject_edge_511``) and a sustained ``mixed`` workload.
The testbench gains the runs ``rejected`` (the cases, selected by ``+part=``), ``rejected_resets`` (each reset in three phases of a rejected slice, and ENABLE cleared) and ``mixed`` (the figures over the good slices).
To stay within twelve runs, ``padded`` and ``wpp`` now share a run, as do ``every_pass`` and ``every_pass_stalls``, and ``rejected`` shares one with ``rejected_resets``.

This run sent the new tests to release 1.1's RTL (``rtl/`` at f6e0f3c) with the patched testbench.
The sign-off command's bench check ran on a scratch configuration whose design file lists the unpatched RTL and gives each part of ``rejected`` a run of its own, so that no failure hides another behind the error limit:

.. code-block:: sh

   signoff run build/scratch/repro-1.1.toml --only bench -j 4 --out build/signoff/repro-1.1

The unpatched testbench was run too, with the repository's configuration, before any change:

.. code-block:: text

   signoff run signoff/inlet_mpre.toml --only bench -j 4 --out build/signoff/bench-base
   PASS  bench        16 of 16 items passed, 79 s

What release 1.1 does
---------------------

Every new run fails on release 1.1 (0 of 11), and the ``errors`` run fails as well, because its 512-record slice sent with 8 more records now must be rejected.
The lines below are the first failures of each reproduction case.

**E1, a pass's error bit goes to the next slice that closes.**
The slice whose record 1 is of type 0 is coded and sent as data.
The good slices around it are sent as expected in this case.

.. code-block:: text

   ERROR cycle 591: slice reject_e1/1 beat 0: got last 0 keep ff data 000a000100000007, expected last 1 keep ff data 0000000000c00000
   ERROR cycle 594: slice reject_e1/1: rejected slice sent as 3 beats, expected its descriptor alone

**E2, a slice over 512 records is cut and sent as coded data.**
Both the 513-record and the 600-record slice leave as 51 beats with status 0, the first 512 records coded.
In the ``errors`` run, the 520-record slice leaves as a failed descriptor, because every pass overflows on its first 512 records.

.. code-block:: text

   ERROR cycle 1783: slice reject_e2/0 beat 0: got last 0 keep ff data 019000570000008a, expected last 1 keep ff data 0000000000c00000
   ERROR cycle 3779: slice reject_e2/2: rejected slice sent as 51 beats, expected its descriptor alone
   ERROR cycle 56209: slice overflow/2 beat 0: got last 1 keep ff data 0708000000800000, expected last 1 keep ff data 0000000000c00000

**E3, a slice without its end of slice is never closed in the passes.**
The 600-record slice, whose end of slice is record 599, is cut without one.
The good slice behind it comes out with the bytes of both (pass 7, over target, 16 beats instead of 11), and the second good slice never comes out.
The slice whose last record lacks its end of slice does the same to the two good slices behind it, and RECORD_ERROR is not set.

.. code-block:: text

   ERROR cycle 2945: slice reject_e3/0 beat 0: got last 0 keep ff data 0190002700000119, expected last 1 keep ff data 0000000000c00000
   ERROR cycle 3828: slice reject_e3/1: descriptor size 115 pad 0 pass 7 offset 7 status 1, expected 76 0 1 1 0
   ERROR cycle 6185: 1 slices still due after 3872 cycles (sender busy 0, slice in output 0)
   ERROR cycle 6708: slice reject_e3/4: descriptor size 13 pad 0 pass 7 offset 7 status 1, expected 4 0 0 0 0
   ERROR cycle 7321: RECORD_ERROR after a slice without its end of slice and two good slices: register 08 reads 00000001, expected 00000004 under mask 00000004

**E4, a slice without a header writes over the good slice before it.**
In ``reject_e4`` the slice without a header leaves as coded data with the held slice's target (46 bytes), and RECORD_ERROR stays clear.
The held good slice itself came out intact in this case.
The overwrite shows in ``reject_back_to_back``, where the slice without a header follows four good slices behind a held output: good slice 3 leaves with 14 bytes and 20 cabac_zero_words instead of its 73 bytes at pass 3.

.. code-block:: text

   ERROR cycle 1205: slice reject_e4/1 beat 0: got last 0 keep ff data 002e00000000002e, expected last 1 keep ff data 0000000000c00000
   ERROR cycle 1271: after a held good slice and a slice without a header: STATUS reads 00000000, events give set bits 100 and possible bits 100
   ERROR cycle 3813: slice reject_back_to_back/3 beat 0: got last 0 keep ff data 004b00140000000e, expected last 0 keep ff data 004b0000001b0049
   ERROR cycle 3824: slice reject_back_to_back/3: descriptor size 14 pad 20 pass 0 offset 0 status 0, expected 73 0 3 3 0

Results
-------

.. list-table::
   :header-rows: 1

   * - Bench
     - Release 1.1, repository testbench
     - Release 1.1, patched testbench
   * - Repository's runs, in the patched list
     - 12 of 12 (run bench-base)
     - 9 of 10, ``errors`` fails (run patched-tb-1.1)
   * - New runs, ``rejected,rejected_resets`` and ``mixed``
     - 
     - 0 of 2 (run patched-tb-1.1)
   * - New runs, one a part
     - 
     - 0 of 11 (run repro-1.1)

Release 1.2's RTL patch
-----------------------

The same testbench was run on a copy of ``rtl/`` with the RTL patch of the malformed-slice change applied (``patch -p1``), through a scratch configuration equal to the top's in every function setting:

.. code-block:: text

   signoff run build/scratch/eco1-function.toml --only bench,coverage,mutants -j 4 --out build/signoff/eco-function
   PASS  bench        16 of 16 items passed, 168 s
   PASS  coverage     3 of 3 items passed, 192 s
   PASS  mutants      2 of 2 items passed, 844 s
   note: survivor 90 (control): mpre_bs_buffers.sv:336 ... u_pass1.u_bs_buffers.preload_valid
   note: survivor 98 (control): mpre_residual.sv:601 ... u_pass2.u_binarizer.u_residual.enter_subblock

.. list-table::
   :header-rows: 1

   * - Figure (run eco-function)
     - Value
   * - Bench runs
     - 12 of 12
   * - Lines, branches
     - 99.78%, 99.36%
   * - Mutants, both draws
     - 30 of 30, 18 of 20
   * - slice_overrun_cycles, target_gap_bytes of ``mixed``
     - 0, 2
   * - Simulation time of the 12 runs (run eco-bench)
     - 28.1 s of the 40 s allowed

Both survivors are in the pass partition, which the change leaves alone, and are the lines that the bounded mutant proofs already cover (``make mutant-proofs`` and ``make mutant-lemmas-buffers``).
In ``mixed`` every good slice after a rejected one met the bound when timed from the rejected descriptor itself, for example ``mixed/3`` in 3,723 of 3,791 cycles.

What was not run
----------------

The commit budget (16 cycles from the last pass's result to the descriptor) is not checked by the testbench, which sees only the top's ports and has never checked it for good slices either.
Coverage and mutants were not run on release 1.1, since the new runs fail there.
Gate-level simulation of the new runs was not run.
