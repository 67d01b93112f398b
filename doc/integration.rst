INLET-MPRE integration notes
============================

INLET-MPRE sits between the front end, which decides the coding of each slice at a base quantizer, and the slice header and NAL unit writer, which turns the block's output into NAL units.
The chip holds two instances of the hardened top ``inlet_mpre``, each of which holds eight placed copies of the hardened partition ``mpre_pass``.
This guide gives what you must provide around the block, how you place, supply and clock it, and which views you get.
Ports and registers are specified in the interface document (INLET-MPRE interface), and the function and its budgets in the specification (INLET-MPRE specification).
Figures in this guide come from run 018, the release run of release 1.1, unless another run is named.

Parameter sets
--------------

The block codes the slice data of the HEVC subset that the specification gives.
The SPS and PPS that the front end and the header writer use must therefore set:

.. list-table::
   :header-rows: 1

   * - Syntax element
     - Value
   * - chroma_format_idc, bit_depth_luma_minus8, bit_depth_chroma_minus8
     - 1, 0, 0
   * - cu_qp_delta_enabled_flag
     - 0, because the block is the slice's rate control and applies one QP to the whole slice
   * - transquant_bypass_enabled_flag, transform_skip_enabled_flag, pcm_enabled_flag, scaling_list_enabled_flag
     - 0
   * - tiles_enabled_flag, dependent_slice_segments_enabled_flag
     - 0
   * - sign_data_hiding_enabled_flag, entropy_coding_sync_enabled_flag
     - as the front end chooses, repeated in each slice's header record

With WPP, every slice starts at the start of a CTB row.

Slice header
------------

The header writer builds each slice header from the descriptor beat that precedes the slice data:

* slice_qp_delta is set for the slice QP plus the descriptor's applied offset, which is never above 51.
* num_entry_point_offsets is the descriptor's entry point count, and entry_point_offset_minus1[i] is the i-th entry point beat lane minus 1. The sizes count emulation prevention bytes, as the standard requires.
* The slice data that follows is already escaped and already carries its cabac_zero_words, so the NAL writer must insert emulation prevention bytes into the header alone. The header's last byte holds its byte_alignment one bit and is never zero, so no emulation prevention byte can fall across the boundary.

A descriptor with status 1 (over target) carries a valid slice that is larger than its target.
A descriptor with status 2 (failed) carries no slice data: every pass overflowed its 2 KiB buffer, and the header writer must re-send that slice by other means, for example at a coarser base quantizer.
A descriptor with status 3 (rejected) carries no slice data either, and its other fields are zero (the beat is 0x0000_0000_00C0_0000).

Malformed slices
----------------

From release 1.2 on (the top's ECO), the block judges every slice's records as they arrive, and a slice that breaks a record rule leaves in its turn as a rejected descriptor, with ``bs_tlast`` and nothing else.
The rules are those of the specification (INLET-MPRE specification, Malformed slices): a header first and nowhere else, known record types and element identifiers, whole wide groups, one end of slice as the last element of the last record and without a row end, and at most 512 records.
All other slices leave exactly as they would without the rejected one, so you need no reset after a damaged record stream.

When you see status 3:

* Do not write a slice header or NAL unit for it. The slice has no coded data.
* Read STATUS. RECORD_ERROR (bit 2) is set once the block finds the fault, and stays set until you write 1 to it. FAILED and OVER_TARGET keep their values.
* Re-send the slice from the front end after the stream that made it is mended, or drop it as your error concealment decides. SLICES_IN and SLICES_OUT count it like any other slice, and LAST_DESCRIPTOR reads 0x00C0_0000 after it.
* A slice cut at more than 512 records is accepted to its ``rec_tlast`` and rejected whole. Its descriptor can leave before its last record is accepted.
* After a core reset in the middle of a slice, any rest of that slice that the front end still sends arrives without its header and is rejected.

Release 1.1 did not judge slices this way: a malformed slice there could be sent as coded data, could take the next slice's bytes into its buffer, or could hold back the last descriptor until a core reset (run 019).

Outline and pins
----------------

The top is a rectangle of 711.612 by 188.460 um (134,110 um2), to be placed at R0, R180, MX or MY, since the kit allows no gate turned by 90 degrees.
Signal pins are on M4, on the west and east edges, and the two clock pins on M5, on the south edge at the southwest corner.
Coordinates are from the block's lower left corner.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span (um)
   * - west
     - M4
     - AXI4-Lite (104 pins) and ``rst_lite_n``
     - y 5.292 to 50.604
   * - west
     - M4
     - records (131 pins)
     - y 52.140 to 135.516
   * - west
     - M4
     - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[7:0]``
     - y 138.972 to 181.260
   * - east
     - M4
     - bitstream (75 pins)
     - y 34.956 to 141.948
   * - east
     - M4
     - ``scan_out[7:0]``
     - y 143.388 to 153.516
   * - south
     - M5
     - ``clk`` at x 3.084, ``clk_lite`` at x 5.100
     - 

The block's abstract blocks M1 to M9 over the whole outline, so you must not route across the block.
M8 and M9 carry the block's own supply straps over the whole die, and the block has no signal wires there.
The pins lie on the outline, and the block keeps 1.08 um between its outline and its rows.

The partition ``mpre_pass`` is 138.24 by 87.21 um, with about 200 signal pins on M5 along its north edge and its supply pins on M6.
You need its views only to time or check the top flat.

Supply
------

The top takes VDD and VSS from bumps on M9.
Its grid has M8 and M9 straps of 1.6 um every 10.8 um over the whole die, joined down to M7 straps of 0.544 um that cross the partitions' M6 pins.
Drop was analysed with the chip's bumps at a 50 um pitch, VDD and VSS staggered, each bump feeding the straps of its net under a 16 um pad.
If your bump pitch over the block is coarser, the top's drop will rise above the figure below.

The static IR limit of 2% of the supply per rail is shared between the levels, because their drops add.

.. list-table::
   :header-rows: 1

   * - Rail
     - Partition (share 0.5%)
     - Top (share 1.5%)
     - Added up (limit 2%)
   * - VDD
     - 0.40%
     - 1.05%
     - 1.45%
   * - VSS
     - 0.32%
     - 1.05%
     - 1.37%

These figures take each partition SRAM at its Liberty power plus 1.5 mW, each record store at its Liberty power plus 3 mW, and each partition at 11.0 mW at the top, so they are estimates.

Clocks
------

``clk`` has a period of 1,250 ps.
``clk_lite`` must be ``clk`` divided by two outside the block, with its rising edges on every other ``clk`` rising edge at the block's pins.
The constraints declare ``clk_lite`` as generated from ``clk`` at its pin, so any skew between the two pins is not covered by the block's timing and must be within your own clock budget.
In scan shift mode both clocks run at 10 ns and in phase.

Both clock trees start at the pins and are built inside the block.
At SS with the long-life grade's derates, measured flat across both levels:

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion delay
     - Skew over all registers
     - Registers
   * - ``clk``
     - 576.0 ps (limit 600 ps)
     - 38.9 ps (limit 100 ps)
     - 46,490
   * - ``clk_lite``
     - 555.4 ps (limit 710 ps)
     - 2.6 ps
     - 164

Every pin of both clock networks, from the clock pins through the trunk, taps, roots, pads and clock gates to the register and macro clock pins, is within the long-life grade's 55 ps transition at SS, TT and FF (worst 49.8 ps at SS on ``clock_trunk_8/A``, 47.7 ps at TT and 48.2 ps at FF).
The trunk enters at the southwest corner and runs along the spine to the east block with repeaters at most 90 um apart, and each column's tap drives the clock pins of its two partitions.
If you move the block's clock pins, or drive them through a longer wire than the pin's own, you change the first repeater's input, which the trunk's derivation in the specification (Clocks and timing budgets) takes as short.

The port budgets below are measured from the mean clock arrival at the port registers, so you time the block's ports from the clock at its pin plus that arrival, as the Liberty views of the top do.

Resets
------

Both resets are asynchronous at their pins, active low, and synchronized inside by two flip-flops in their own domain, on assertion as well as on release.
The core reset then passes through a registered tree of equal depth to every part of the die, so the top's logic and its ports enter and leave reset on the sixth ``clk`` edge after the pin.
Each partition registers the reset once more and enters and leaves reset one ``clk`` edge later, with its ``bc_room`` low through that edge, so nothing at the ports changes.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Ports back after release
   * - ``rst_n``
     - 16 ``clk`` cycles
     - ``rec_tready`` 7 ``clk`` cycles after ``rst_n`` rises, never earlier than 3
   * - ``rst_lite_n``
     - 4 ``clk_lite`` cycles
     - AXI4-Lite ready outputs no earlier than 3 ``clk_lite`` cycles after ``rst_lite_n`` rises

A core reset alone clears every slice in flight.
Within six ``clk`` edges of ``rst_n`` falling, ``rec_tready`` and ``bs_tvalid`` fall, and a record or beat transferred in those cycles is lost with the rest.
The current output slice stops without ``bs_tlast``, so the NAL writer must drop a partial slice when it resets the block, and the next beat after the reset is the descriptor of the first slice that completes after it.
The registers keep their values, and events of the last 12 ``clk_lite`` cycles before the reset may be missing from the counters.

An AXI4-Lite reset alone returns the registers to their reset values and drops any transaction in progress, whose response never comes.
The AXI4-Lite master must therefore reset together with ``rst_lite_n``, or must not wait for that response.
The core keeps working, and core events during the AXI4-Lite reset and in the first 12 ``clk_lite`` cycles after it ends may not be counted.

When ``test_mode`` is high, each reset pin drives its domain's logic in place of its synchronizer, so that the tester controls it.

Port budgets
------------

Input and output delays are given from the mean clock arrival at the port registers, with a load of 10 fF on every output and a ``BUFx4_ASAP7_75t_R`` driving every input.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Functional mode
     - Scan shift mode
   * - ``rec_tvalid``, ``rec_tdata``, ``rec_tlast`` in, ``rec_tready`` out
     - ``clk``
     - 450 ps in, 450 ps out
     - 4,000 ps
   * - ``bs_tready`` in, ``bs_*`` out
     - ``clk``
     - 650 ps in, 650 ps out
     - 4,000 ps
   * - AXI4-Lite
     - ``clk_lite``
     - 1,250 ps in, 1,100 ps out
     - 4,000 ps
   * - ``scan_en``, ``test_mode``, ``scan_in`` in, ``scan_out`` out
     - ``clk``
     - 500 ps in, 500 ps out
     - 4,000 ps
   * - ``rst_n``, ``rst_lite_n``
     - asynchronous
     - 500 ps and 1,000 ps from the clock's edge at its pin, within a maximum delay of one period without clock latency
     - within 10 ns, no hold check

Minimum delays are 0 for every port in both modes.

In functional mode ``scan_in`` and ``scan_out`` are timed like the other ports.
``scan_en`` low leaves every scan input unselected, so ``scan_out`` shows only the last flip-flop of a chain and has no functional meaning.

Scan
----

The design is full scan with muxed scan flip-flops, in eight chains at the top.
Chain c runs from ``scan_in[c]`` through chain c of ``u_pass0`` to ``u_pass7``, and then through the top's own flip-flops of chain c from west to east to ``scan_out[c]``.
Each chain holds 461 or 462 of the top's own flip-flops, and each partition contributes 671 flip-flops to each chain and 669 to chain 7.
The lengths below are traced from the routed netlist of run 018, which the scan shift simulation passed.

.. list-table::
   :header-rows: 1

   * - Chain
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Flip-flops
     - 5,830
     - 5,829
     - 5,830
     - 5,829
     - 5,830
     - 5,829
     - 5,830
     - 5,813

The 164 ``clk_lite`` flip-flops follow ``u_pass7`` in chain 0 between two lockup latches, one on ``clk`` ahead of them and one on ``clk_lite`` behind them, each transparent while its clock is low.
The kit's scan flip-flop has only an inverted output, so each chain inverts its data at several thousand points along its length, which the test program must allow for.

For shift, hold ``test_mode`` and ``scan_en`` high and run both clocks at 10 ns in phase.
``scan_en`` selects the scan inputs and opens every clock gate through its test enable.
``test_mode`` hands each reset to its pin.
In functional mode both are held low.

Hand-off views
--------------

``make handoff`` writes the views of both levels from the signed-off databases into ``build/handoff``, with a manifest that gives each file's size, checksum, commit and run.

.. list-table::
   :header-rows: 1

   * - View
     - Top ``inlet_mpre``
     - Partition ``mpre_pass``
   * - GDS
     - with the eight partitions merged in, and each SRAM as an empty cell placed by name
     - with each SRAM as an empty cell placed by name
   * - LEF
     - abstract for chip integration, with the signal pins, the clock pins and the supply pins on the M9 straps, and M1 to M9 blocked over the die
     - abstract that the top uses
   * - Liberty
     - SS, TT and FF with the grade applied
     - SS, TT and FF with the grade applied
   * - Netlist
     - with and without supply pins
     - with and without supply pins
   * - SPEF
     - one, from the kit's single set of extraction rules
     - one, from the kit's single set of extraction rules
   * - SDC
     - functional and scan shift modes
     - functional and scan shift modes

Each Liberty model is written in a session with only its corner loaded, from an SDC that sets no driving cell, with the routed parasitics, the level's own tree and its grade.
The partition's models are the ones that the top's layout and sign-off read.
The timer puts the grade's derates into the setup and hold arcs only, so you must apply the cell and net derates of the level's grade SDC to the clock-to-output and clock tree arcs when you time the block.
The kit has one set of extraction rules, so each level has one SPEF, which serves all three corners.
``make handoff-checks-fails`` shows each hand-off check refusing a bad copy of the views.

The grade script and the SDC and settings that it writes come with the views, with the kit files that it reads named in the manifest.
The SDC files take their port budgets from the mean clock arrival at the port registers through the sign-off command's ``sdc.tcl``, which must be on hand where they are read.
The partition's Liberty views hold its own clock tree, so the arrival at its registers is the arrival at its clock pin plus the tree's insertion delay, which ``mpre_pass_clock.mk`` gives.

The SRAM macros are abstracts with typical timing only and no layout.
Timing that passes through an SRAM at SS and FF, the SRAMs' share of power and IR drop, and the SRAMs in the GDS therefore rest on those abstracts and are estimates, in the views as in the figures of this guide.
You must merge the SRAMs' own layout into the GDS by cell name.

Open items
----------

Both levels give SIGNOFF PASS in the release run under the release bars, and every project check passes.
The SRAM figures remain estimates, as given under Hand-off views.

The sign-off command's electrical check holds clock-network pins to the 90 ps data limit rather than the grade's 55 ps clock limit, so the project's ``clock-transition`` check stands in for it on the clock path (``signoff/pending``).
In release 1.1 every clock pin meets 55 ps at every corner by that check, and in release 1.2 every clock pin of the ECO's top does too (``clock-transition-eco1``, 49.7 ps worst at SS, run 031).

The RTL reads no array past its end (run 012), and the partition's netlist is proved equal to its RTL with unknowns taken strictly.
