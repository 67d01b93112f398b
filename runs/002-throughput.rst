Run 002: slice intervals of the first integrated design
=======================================================

The first build of the whole design (commit 4dec82d plus the binarizer as it then stood, ``BYPASS_BINS`` = 4) passed every output byte of the testbench but missed the interval bound of the INLET-MPRE specification (Throughput) in the ``workload``, ``errors`` and ``wpp`` runs.

::

   ERROR cycle 4879: slice workload/1: descriptor interval 3397 cycles over the bound of 3302
   ERROR cycle 15466: slice workload/8: descriptor interval 3003 cycles over the bound of 2936
   FIGURE slice_overrun_cycles 124

A probe on pass 0, the pass that sets the interval, counted each cycle in which the binarizer offered no step while the record FIFO held words.
In workload slice 1 (426 records, 3,262 bins steps by the budget's count) the pass took 3,193 steps and idled 191 cycles: 137 with a token waiting inside the binarizer, 49 with an item inside the requantizer and none for want of records.
The broadcast kept the FIFO full, so the top was not the cause.

The binarizer was reworked to decide each step from registered counts and to take element tokens ahead of their bins through a four-entry queue, and the requantizer's whole-pipeline stall was replaced by stages that advance on their own with a seven-entry token queue ahead of the binarizer.

.. list-table::
   :header-rows: 1

   * - Slice
     - Bound
     - Interval before
     - Interval after (commit c322641)
   * - workload/1
     - 3302
     - 3397
     - within the bound
   * - workload/8
     - 2936
     - 3003
     - within the bound
   * - figure slice_overrun_cycles
     - 0
     - 124
     - 0

The figure after the fix comes from the testbench's ``workload`` run in the sign-off command at commit c322641 with ``BYPASS_BINS`` = 2, whose bound is looser in cycles but tracks the hardware's own step count in the same way.
