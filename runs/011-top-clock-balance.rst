Run 011: the top's clock balanced subtree by subtree
=====================================================

Run 008 missed the flat clock limits: insertion delay 635.0 ps against 600 ps and skew 218.5 ps against 100 ps over the 46,470 ``clk`` registers of both levels, at SS with derates.
Its own clock-layer check also found 20.8 um of non-leaf clock wire off M6-M7.
This run finds the causes in run 008's tree-stage database and tries each fix at the tree stage, then routes the top once with all of them.
The tree-stage trials and the routed top are scratch runs of the flow as committed at fcf227f, before the RTL changes of run 012, with the partition views of that flow.

.. code-block:: text

   run 008, cts_clock.txt
   clk registers 3495 latest 562.0 earliest 389.1 skew 172.9

   run 008, flat-clock
   flat_timing: clk insertion delay 635.0 ps (target 600), skew 218.5 ps (limit 100), 46470 registers

Cause
-----

Every register of the top was traced from its clock pin back to its root, and the registers were grouped by root and by the clock gate above them.
Within one clock gate the registers lay within a few picoseconds.
The spread was between the gates of one root: the 48 gates below column 0's gate root, which serve the east block and column 0's spine stages, reached their registers between 488 and 599 ps, and the 11 output FIFO entries of the east block were the latest.
The pads of run 008 stood ahead of a root and moved all its gates alike, so they could not close a spread inside a root.
On the path to the latest register, the synthesized ICGx1 RVT gate took 73 ps and the three tree levels below it 105 ps, more than the 90 um from the column's tap.

The tree stage itself also moved clock cells.
The fences held only their modules' cells, and legalization kept every other cell out of them, so the tree builder's buffers and the pads for a clock gate in the east block were pushed into the spine's strips or above the block, 40 to 80 um away.
The resizer put each repair buffer into the group of the cell that it served, so a buffer on a net leaving a fence was pulled back into it, up to 600 um from its net, and the worst setup path at the tree stage ran through a 120 fF wire (-2,255 ps before, -485 ps after the first fix below).

The 20.8 um off M6-M7 lay on gated trees in the east block.
Their vertical runs on M7 stepped down to M5 under every M6 strap, where the 1.6 um M7 landings of the grid's M6-M9 stacks blocked the M7 track.

Fixes
-----

* The top's clock gates are swapped for ICGx4 SLVT before the trees are built.
* The top's own sinks are split into regions (each column's spine stages, the store channel and the east block), each with a register root and a gate root at the centre of its sinks, driven from the nearest column's tap.
  A tap of its own for the store channel on the trunk made that region 250 ps early, which then took 10 pads a gate, so it was dropped.
* Every clock gate's registers are a group of their own.
  Pads bring each root's latest group to the target first, then every early group, once before and once after legalizing the pads.
  Pads stand by the driver of the net that they cut.
* The fences are dropped after the placement repair, before detailed placement (``drop_fences.tcl``).
* From the tree stage on, the clock cells are held in place while repair buffers are legalized, in the tree stage's repair and in the routed repair.
* The grid's M7 straps of run 010 replace the M6-M9 stacks.

A trunk step of 80 um instead of 120 um was tried and made the last column 54 ps later, so the step stays at 120 um.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 008
     - Routed scratch top (flow of fcf227f)
     - Target
   * - Top's own registers at the tree stage (flow's estimate)
     - 389.1 to 562.0 ps, skew 172.9 ps
     - 480.4 to 519.5 ps, skew 39.1 ps
     -
   * - The same after global routing
     - 
     - 517.2 to 587.6 ps, skew 70.4 ps
     -
   * - Flat insertion delay, ``clk``, SS with derates
     - 635.0 ps
     - 599.8 ps
     - 600 ps
   * - Flat skew, ``clk``, 46,470 registers
     - 218.5 ps
     - 89.9 ps
     - 100 ps
   * - ``clk_lite`` insertion delay and skew
     - 518.4 ps, 6.4 ps
     - 490.5 ps, 2.3 ps
     - 710 ps, 100 ps
   * - Non-leaf clock wire off M6-M7 at the top
     - 20.8 um
     - 0 um of 7,624 um
     - 0 um

The flat figures use the scratch top's sign-off parasitics (``signoff run --only`` with its own output folder) and the routed partition of the same flow.
On the same parasitics, sign-off's slack check read setup +45.6 ps and hold +17.5 ps, and detailed routing ended with no violation.

What is left
------------

Both flat figures meet their limits, but insertion delay by 0.2 ps only.
The flat view shows the partitions' clock pins at 376.4 ps in column 3 and 443.4 ps in column 0, where the tree stage's estimate had them within 11 ps: the routed trunk is slower than the estimate by about 22 ps a column, and the latest registers of both levels sit at column 0 and in the east block behind it.
Pads set from the tree stage's estimate cannot see that, and a second padding pass on global-route parasitics was not tried.
Sign-off's electrical check reads 81 ps at the input of the last trunk repeater at SS, under its 90 ps limit; the register clock pins read at most 30 ps.
