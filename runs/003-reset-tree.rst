Run 003: the core reset across the die
======================================

The first placement of the top (commit e12ee6f) put one core reset synchronizer register in charge of the top's logic and of both port gates, ``rec_tready`` on the west edge and ``bs_tvalid`` on the east edge, about 720 um apart.
Its paths depended on where placement put that register.
After a small netlist change, placed timing at SS read:

::

   u_core_reset_sync.second_stage -> bs_tvalid            slack -150.6 ps
   u_core_reset_sync.second_stage -> rec_tready           slack -126.4 ps
   u_core_reset_sync.second_stage -> xfer_slices_in[0]    slack  -58.2 ps

The fix keeps one two-flop synchronizer, as the INLET-MPRE specification requires (Resets), and distributes its output through a registered tree of four stages of equal depth to every logic group, each partition and a leaf at each port edge.
The ports, the logic and the partitions then enter and leave reset on the same edge, six clk edges after the pin, and the specification's reset figures were changed to say so.

.. list-table::
   :header-rows: 1

   * - RTL
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
   * - single synchronizer register
     - -150.6
     - -353.0
     - +2.7
   * - four-stage tree
     - +125.7
     - 0
     - +1.7

Both rows are global placement with ideal clocks at SS, OCV, the grade derate and 30 ps uncertainty, in scratch copies of the flow with the partition views held fixed.
The testbench's ten runs passed with the tree, after its gating check was moved from two to six edges to follow the specification.
