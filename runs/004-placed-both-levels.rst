Run 004: both levels placed at full size
========================================

Commit c322641, a clean build of ``make place-pass views-pass place-top`` with four threads, 82 s in all.
The partition is synthesized, floorplanned at 54% and 1.6:1 with its scan flip-flops swapped in, globally placed and stitched into eight chains.
Its abstract and three Liberty views, written from the placed database one corner a session, stand for the eight partitions at the top, which is then synthesized, floorplanned and globally placed.
Timing is at SS with OCV, the grade's derates and 30 ps of uncertainty, with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Core (um)
     - Utilization
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
   * - ``mpre_pass``
     - 27,740 (5,368 flops, 62 clock gates)
     - 136.1 x 85.1
     - 54.0% at the floorplan, 59% after placement repair
     - +41.4
     - 0
     - -13.1
   * - ``inlet_mpre``
     - 11,377 own (3,656 flops, 67 clock gates)
     - 710.5 x 186.3
     - 79% with the partitions
     - +132.3
     - 0
     - +0.1

The partition's worst path is inside the requantizer's multiplier, from ``u_requant.operand_chunk[9]`` to ``u_requant.high_product[55]``, at +41.4 ps.
Hold is not repaired before the clock tree, so the partition's -13.1 ps with ideal clocks is expected and is left to that stage.
SLVT cells are 4.7% of the partition and 1.8% of the top's own cells at synthesis.
The top's channels are 2.538 um and its spine 11.88 um, and the floorplan check passed every item (columns, mirrored north row, pins facing the spine, stores side by side with their pins toward their channel, pin edges, layers).

A trial trunk after the top's placement, repeated on M6 and M7 at double width from the southwest corner to the farthest partition's clock pin, reached it in 495.9 ps at SS with BUFx12f every 90 um, against the trunk's 360 ps share (INLET-MPRE design review, R12).
Other buffers and spacings were slower (514.7 to 634.9 ps).
The die is about 713 um wide because the partition grew from the estimate's 121 by 75 um to 138 by 87 um, and the trunk crosses about 600 um of it.
The insertion delay budget of 600 ps therefore does not close with the planned split, and is open for the clock tree stage.
