Run 009: slew and slack of the flow against sign-off on run 008's routed top
============================================================================

Run 008's top failed sign-off's electrical check with 1,626 pins over the 90 ps slew limit at SS, while the flow's routed repair had ended with 132 misses by its own count.
This run compares the two on the same routed layout, finds the cause, and tries the fix in scratch sessions on a copy of run 008's routed database (``5_2_route.odb``) at four threads.
The whole flow was not run.

Where the misses are
--------------------

Every miss of sign-off's ``max_slew.rpt`` was traced from its net back through buffers and inverters to the driving port or cell.
Both modes report the same pins, since slews do not depend on the mode's case analysis at sign-off.

.. list-table:: Sign-off slew misses of run 008, func and shift alike
   :header-rows: 1

   * - Class
     - SS
     - TT
     - FF
     - Worst pin at SS
   * - scan_en tree
     - 1,571
     - 815
     - 327
     - ``u_ingress.even_record[19]$_DFF_P_/SE``, 250.7 ps
   * - test_mode
     - 7
     - 2
     - 1
     - ``load_slew17081/A`` (into the partitions), 187.3 ps
   * - Gated clock roots
     - 23
     - 2
     - 0
     - ``clkbuf_0_u_ingress__0134_/A``, 149.5 ps
   * - Record-store write data
     - 14
     - 3
     - 0
     - ``load_slew18137/A``, 162.6 ps
   * - Spine result nets from ``u_result_stage0``
     - 11
     - 5
     - 3
     - ``load_slew15568/A``, 178.3 ps
   * - Reset tree, spine broadcast, partition inputs, other
     - 0
     - 0
     - 0
     -
   * - Total
     - 1,626
     - 827
     - 331
     -

Of the scan_en misses, 1,298 are SE pins of scan flip-flops, 19 are SE pins of clock gates and 3 are partitions' ``scan_en`` pins; the rest are the tree's own buffers.
The tree is a chain of up to 24 buffers from the port, over 2 ns deep.

Cause
-----

The flow's timer reads the slews of nets that case analysis holds constant far too low, and ``func.sdc`` holds ``scan_en`` and ``test_mode`` at 0.
With the same parasitics (sign-off's own SPEF) and the same constraints, it read 51.1 ps at the worst SE pin, against 250.7 ps at sign-off; with the two ports freed from case analysis it read 250.9 ps.
Over all 1,626 pins the freed timer agreed with sign-off within 0.7 ps at SS and 0.3 ps at FF, so the timers themselves agree once the case analysis is out of the way.
The repair also leaves the nets of ports under case analysis unbuffered.
Extraction is a minor term: the flow's extraction read the same pins 3 ps higher on average, and all but three pins near the limit within 15% of sign-off's figure.

.. list-table:: Slew at SS on sampled pins (ps)
   :header-rows: 1

   * - Pin
     - Flow, as repaired
     - Flow, ports freed
     - Sign-off
   * - ``u_ingress.even_record[19]$_DFF_P_/SE``
     - 50.1
     - 256.1
     - 250.7
   * - ``u_output_control.chunk_bytes[4]$_DFF_P_/SE``
     - 7.0
     - 134.1
     - 131.6
   * - ``u_pass1/scan_en``
     - 49.0
     - 146.7
     - 145.7
   * - ``u_core_reset_sync.u_test_select/A1`` (test_mode)
     - 48.2
     - 100.3
     - 103.6
   * - ``max_length17102/A`` (spine result)
     - 110.3
     - 110.3
     - 129.8
   * - ``load_slew18137/A`` (store data)
     - 168.4
     - 168.4
     - 162.6
   * - ``clkbuf_0_u_ingress__0134_/A`` (gated root)
     - 156.0
     - 156.0
     - 149.5

The partition passes because its functional constraints leave ``scan_en`` free, so its repairs have always seen and buffered that tree, while its shift constraints hold it at 1 for sign-off.
The top's other misses (gated roots, store data, spine results) were seen by the flow, which kept them among its 132, but its repair did not mend them on the crowded spine.

Slack
-----

The 20 worst endpoints of each check at sign-off were timed again by the flow's timer on its own extraction.

.. list-table:: Flow minus sign-off on the 20 worst endpoints (ps)
   :header-rows: 1

   * - Check
     - Mean
     - Largest
     - Sign-off's worst, flow there
   * - func setup SS, constraints of the tree stage
     - +18.6
     - +22.5
     - -6.8, +13.7
   * - func setup SS, constraints read again on the routed parasitics
     - -0.7
     - +6.6
     - -6.8, -7.2
   * - func setup FF, read again
     - -9.9
     - -12.0
     - +245.3, +252.7
   * - func hold SS (and shift, same endpoints)
     - 0.0
     - -7.2
     - +32.4, +27.2
   * - func hold FF (and shift, same endpoints)
     - +2.0
     - +5.0
     - +5.0, +10.1

Setup on port paths read about 19 ps better in the flow because the port budgets keep the reference register that the tree stage chose, while sign-off chooses it again on the routed tree.
Read again on the routed parasitics, the flow found the same failing endpoint as sign-off (``u_event_transfer.u_early_gate.u_icg/ENA``, -6.9 against -6.8 ps).

Fix
---

``flow/scripts/top_test_nets.tcl`` frees ``scan_en`` and ``test_mode`` from case analysis and cuts every path from them, since each mode holds them constant, and holds them at 0 again afterwards.
The routed repair extracts, reads the functional constraints again, frees the two ports, repairs, and holds them again.
Its margins follow the measured differences: 15% of the slew limit, 10% of the load limit and 5 ps of hold on top of the flow's margin, in place of 30%, 20% and 15 ps.

With the ports freed, the repair started from 3,116 pins within its margin of the limits, setup -6.9 ps and hold +5.3 ps, and its first round left 188.
It ended after eight rounds, two of them undone, with 111 pins within the margin, setup +13.3 ps and hold +15.1 ps, in 6 minutes and 589 more cells.
The first lines of sign-off's report on run 008 and of the same view of the repaired layout:

.. code-block:: text

   run 008   u_ingress.even_record[19]$_DFF_P_/SE    0.090000    0.250702   -0.160702 (VIOLATED)
   repaired  wire19553/A                            90.00  196.04 -106.04 (VIOLATED)
   repaired  clkbuf_0_u_ingress__0134_/A            55.00  160.92 -105.92 (VIOLATED)

The flow's timer holds the gated roots to the clock-path limit of 55 ps, and sign-off's report to 90 ps; the table counts 90 ps for every pin.
The result was extracted again by sign-off's own recipe (cut resistances and rules as in its parasitics step, which reproduced run 008's SPEF byte for byte) and timed with the two ports freed, which counts what sign-off counts within 1 ps.
A second trial sized every driver of a pin still within 15% of the limit, 127 buffers from BUFx2 to x5 to BUFx6f (28 of them hold buffers, which a real step should leave alone) and 39 clock gates from ICGx1 to ICGx3, and repaired again.

.. list-table:: Pins over 90 ps, sign-off's extraction
   :header-rows: 1

   * - Class
     - Run 008, SS
     - Fix, SS
     - Fix and sizing, SS
     - Run 008, FF
     - Fix, FF
   * - scan_en tree
     - 1,573
     - 2
     - 1
     - 329
     - 1
   * - test_mode
     - 7
     - 0
     - 0
     - 1
     - 0
   * - Gated clock roots
     - 24
     - 23
     - 0
     - 0
     - 0
   * - Record-store write data
     - 14
     - 2
     - 1
     - 0
     - 0
   * - Spine result nets
     - 11
     - 6
     - 4
     - 3
     - 2
   * - Other
     - 0
     - 1
     - 2
     - 0
     - 0
   * - Total
     - 1,629
     - 34
     - 8
     - 333
     - 3

On the same parasitics, setup after the fix read +24.3 ps at SS and hold +30.3 ps at SS and +12.7 ps at FF; this view read run 008 at +4.2 ps where sign-off read -6.8 ps, so setup at sign-off is expected near +13 ps.

What is left
------------

The two worst spine result nets run 137 um from a BUFx3 on the spine at x = 624 um through the spine's mouth and 88 um south beside ``u_pass0`` to the east block, with no repeater on the way, and the repair sized the driver back down after the trial.
They need a repeater before the mouth or a stronger driver placed there before routing, as do the last scan_en net (``load_slew18074`` to ``wire19553``, 94 um) and the store data net from ``remap8542``.
The gated roots need their clock gates sized up (ICGx3 cleared all 23), which belongs to the clock tree stage, so that the pads balance the new latency.

Freeing the ports after the clock tree and repairing the limits on placement estimates was tried on run 008's tree database, and it buffered 1,190 nets with 1,332 buffers, most of them outside the test trees, so the fix stays in the routed repair.

Not checked: the integrated flow from the clock tree on, the sign-off command itself on the repaired layout, DRC beyond the router's own count (0 after the repair), antennas, TT slack, and shift setup, whose flow and sign-off figures at the same endpoints differ by up to 409 ps at over 4.4 ns of slack for a reason not found.
The scan_en tree still takes over 2 ns from the port, which no mode times.
