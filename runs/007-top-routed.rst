Run 007: the top through clock tree and routing to GDS
=======================================================

The top was taken from placement to GDS in a scratch checkout at eight threads, one change at a time, each judged at the clock tree or at global routing before detailed routing was started.
The release build of the result is run 008.

Clock trunk and pads
--------------------

The first trunk hung every column's registers and both partitions on one tap net and let the tree builder balance the registers against the partitions' insertion delay from their models.
It padded the top's registers with chains of ten buffers, and the gated branches, built as trees of their own, were not balanced against the rest:

.. code-block:: text

   clk registers 3502 latest 1283.9 earliest 352.6 skew 931.2
   setup worst slack max -437.5

Each tap now drives its two partitions and a root buffer for the column's own registers, and after the tree is built a script pads every group to the latest group's mean arrival: the column's own registers, its partitions (their pin arrival plus the partition's mean insertion delay, 173 ps then, 141 ps once the flow could size the clock gates) and the ``clk_lite`` registers.
Building the gated trees in a first call and the rest in a second failed, because the second call replaced the first call's trees: one ICGx1 then drove 23 registers through a single buffer, with 364 ps edges.
All trees are now built in one call.
The tree builder clocked the record stores 370 ps before the registers around them, so their clock pins stay off during the tree and are hung on the nearest leaf of the registers' tree afterwards.

The clock of the top's own registers then still spread over about 240 ps, because the tree builder does not balance a gate's branch against the free ones when both are built in one call (gated registers of ``u_replay`` at 585 ps, free registers of the same column at 346 ps).
Each column's clock gates now hang on a root buffer of their own, and the pads bring the gated and the free registers of a column to the same mean, which took the spread of the top's own registers after the tree from 240 to 173 ps.
A store hung on a leaf net slowed that net's edges to 72 ps at two registers, so each store is driven by a twin of its leaf's buffer.

Congestion
----------

Global routing first failed (GRT-0232) after the repair that follows it had added 6,860 buffers, nearly all on nets into or over the partitions, which the router's repair buffers for a crosstalk margin of its own.
Before that repair, 0.3% of the die was over capacity, all at the spine's east mouth, where every net between the columns and the east block passes.
The tightest area, from (663.5, 96.9) to (665.8, 99.2) um, asked for 136% of the capacity that detailed routing can fill, and 639 nets had to leave the area from (0.0, 0.0) to (631.6, 188.5) um across 543 tracks at the router's settings.

Three changes followed.
The repair after global routing is left out at the top, and the routed design is repaired after detailed routing instead.
A soft blockage keeps placed logic out of the last 16.2 um of the spine.
The top keeps a tenth of each layer's tracks in reserve instead of a quarter.

Legalization
------------

With exclusive fences over the spine stages, repeaters could stand only in the strips beside the partitions, and detailed placement moved some of them by up to 615 um.
The worst path then carried two unbuffered 650-um wires from the east block to the AXI4-Lite registers, at -880.9 ps.
Inclusive fences let the repeaters stand among the spine stages, and the worst path came to -9.5 ps after the tree.

The reset pins' input delay counted from the tree's mean arrival, which added the whole tree (about 520 ps) to the 1,250 ps bound on the asynchronous reset path, at -176 ps.
The reset pins now count their delay from the clock's edge at the pin.

Routing
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Overflow after global routing
     - Router violations
     - Setup after routing
     - Slew misses
   * - Repair after global routing
     - GRT-0232
     - 
     - 
     - 
   * - No repair, 25% reserve
     - 2,335
     - 12,287 after 4 rounds, stopped
     - 
     - 
   * - Mouth kept free, inclusive fences, 10% reserve
     - 132
     - 0
     - -119.0 ps
     - 905
   * - Repair on the routed design, 4 rounds
     - 132
     - 0
     - +15.2 ps
     - 135

The last slew misses included the eight partitions' clock pins at 88.5 ps against the 55 ps clock limit, driven by the last BUFx4f pad of each column.
Each group's last pad is now a BUFx6f SLVT, with small LVT pads ahead of it, and the routed repair gets eight rounds.

Sign-off on a scratch build
---------------------------

A sign-off run of the layout at this stage found what the flow's own reports did not:

* The record stores' clocks had been hung on leaf nets behind the replay and ingress clock gates, and the workload stalled on the top's netlist (gatesim, power); equivalence and the RTL comparison named the stores' clock pins. Only leaf nets that no gate feeds are taken now.
* The top's scan segments stood ahead of ``u_pass0``, which changed the partition's scan inputs, and equivalence failed on them. The segments now follow ``u_pass7``, so that no partition input changes.
* Synthesis had merged the reset synchronizers' test select into the reset tree's logic, so that ``rst_n`` reached the tree's root past the synchronizer in functional mode, and the crossing check refused it. The select is now two kept kit cells in the synchronizer's wrapper, and the crossing check passes it.
* The routed repair chose an INVxp33, which the dont-use list bars, because the flow does not set that list in the routing step; the hook sets it now.
* Sign-off's extraction read 1,533 slew misses where the repair saw 148, and port hold at the fast corner 5 ps short where the repair saw none; the repair now keeps 30% of each slew limit and 15 ps more hold.
