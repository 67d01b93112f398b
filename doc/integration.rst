INLET-MPRE integration notes
============================

INLET-MPRE sits between the front end, which decides the coding of each slice at a base quantizer, and the slice header and NAL unit writer, which turns the block's output into NAL units.
The chip holds two instances.
This document gives what the chip around the block must provide and what it must do with the output.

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

Clocks and resets
-----------------

``clk_lite`` must be ``clk`` divided by two, with its rising edges on every other ``clk`` rising edge at the block's pins.
Both resets are asynchronous at the pins and are synchronized inside.
Hold ``rst_n`` low for at least 16 ``clk`` cycles and ``rst_lite_n`` for at least 4 ``clk_lite`` cycles.
A core reset cuts the slice being sent without ``bs_tlast``, so the NAL writer must drop a partial slice when it resets the block.
The AXI4-Lite master must reset together with ``rst_lite_n``, or must not wait for a response to a request that was in progress when it fell.

Physical
--------

The partition ``mpre_pass`` is delivered as a hardened block (GDS, LEF and Liberty for each corner) and is placed eight times inside ``inlet_mpre``.
The top takes its supply from bumps on M9.
Its static drop share is 1.5% of the supply, and each partition's is 0.5%.

Hand-off views
--------------

``make handoff`` collects the views of both levels into ``build/handoff``.

.. list-table::
   :header-rows: 1

   * - Folder
     - Contents
   * - ``inlet_mpre/``
     - GDS with the partitions merged, the routed netlist, SPEF and DEF
   * - ``mpre_pass/``
     - GDS, abstract LEF, Liberty for the slow, fast and typical corners, the routed netlist and SPEF
   * - ``constraints/``
     - the SDC of both levels by mode, the long-life grade's SDC and settings, and the grade script that writes them from the installed kit

The SDC files read the grade from ``build/grade`` and take their port budgets from the mean clock arrival at the port registers through the sign-off command's ``sdc.tcl``, which must be on hand where they are read.
The partition's Liberty views hold its own clock tree, so the clock pin's arrival plus the tree's insertion delay (``mpre_pass_clock.mk``) is the arrival at its registers.
