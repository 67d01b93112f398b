INLET-MPRE interface
====================

This document gives every port and register of ``inlet_mpre`` and of its partition ``mpre_pass``, fully enough to verify the block from.
The record, descriptor and output formats are those of the specification (INLET-MPRE specification).

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 1.25 ns
   * - ``clk_lite``
     - in
     - 1
     - 
     - AXI4-Lite clock, ``clk`` divided by two outside the block, its rising edges on every other ``clk`` rising edge
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rst_lite_n``
     - in
     - 1
     - async
     - AXI4-Lite reset, active low
   * - ``rec_tvalid``
     - in
     - 1
     - ``clk``
     - record valid
   * - ``rec_tready``
     - out
     - 1
     - ``clk``
     - record ready
   * - ``rec_tdata``
     - in
     - 128
     - ``clk``
     - one record
   * - ``rec_tlast``
     - in
     - 1
     - ``clk``
     - last record of a slice
   * - ``bs_tvalid``
     - out
     - 1
     - ``clk``
     - output beat valid
   * - ``bs_tready``
     - in
     - 1
     - ``clk``
     - output beat ready
   * - ``bs_tdata``
     - out
     - 64
     - ``clk``
     - output beat, byte 0 in bits 7 to 0
   * - ``bs_tkeep``
     - out
     - 8
     - ``clk``
     - valid bytes, all ones but on the last beat of a slice
   * - ``bs_tlast``
     - out
     - 1
     - ``clk``
     - last beat of a slice
   * - ``lite_awvalid``, ``lite_awready``, ``lite_awaddr[7:0]``, ``lite_awprot[2:0]``
     - in, out, in, in
     - 
     - ``clk_lite``
     - write address channel
   * - ``lite_wvalid``, ``lite_wready``, ``lite_wdata[31:0]``, ``lite_wstrb[3:0]``
     - in, out, in, in
     - 
     - ``clk_lite``
     - write data channel
   * - ``lite_bvalid``, ``lite_bready``, ``lite_bresp[1:0]``
     - out, in, out
     - 
     - ``clk_lite``
     - write response channel
   * - ``lite_arvalid``, ``lite_arready``, ``lite_araddr[7:0]``, ``lite_arprot[2:0]``
     - in, out, in, in
     - 
     - ``clk_lite``
     - read address channel
   * - ``lite_rvalid``, ``lite_rready``, ``lite_rdata[31:0]``, ``lite_rresp[1:0]``
     - out, in, out, out
     - 
     - ``clk_lite``
     - read data channel
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - 
     - test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - 
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - 
     - scan chain outputs

Both AXI4-Stream interfaces follow the AMBA AXI4-Stream rules: a beat transfers in a cycle in which valid and ready are both high, and a valid beat is held, unchanged, until it transfers.
``rec_tready`` may depend on nothing but the block's state.
The block accepts a record beat whenever ``rec_tvalid`` and ``rec_tready`` are high, and a slice ends at the beat with ``rec_tlast``.
A slice begins with its header, ends with its end of slice, holds at most 512 records and is free of every fault that the INLET-MPRE specification lists in section Malformed slices.
A slice with a fault is accepted to its ``rec_tlast`` and leaves as a rejected descriptor with status 3.

The AXI4-Lite port follows AMBA AXI4-Lite with 32-bit data.
``lite_awprot`` and ``lite_arprot`` are ignored.

Registers
---------

Addresses are byte addresses.
Responses are OKAY (0) except where SLVERR (2) is given.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - VERSION
     - read
     - 0x0001_0802
     - bits 7:0 ``BYPASS_BINS``, bits 15:8 passes (8), bits 31:16 version (1)
   * - 0x04
     - CTRL
     - read, write
     - 0x0000_0001
     - bit 0 ENABLE: while 0, the block accepts no record of a new slice; a slice already started is accepted to its end. A write of 0 acts by the edge at which its write response transfers.
   * - 0x08
     - STATUS
     - read, write 1 to clear
     - 0
     - bit 0 OVER_TARGET: a slice was sent over its target; bit 1 FAILED: a slice was sent as a failed descriptor; bit 2 RECORD_ERROR: a malformed slice was found
   * - 0x0C
     - SLICES_IN
     - read
     - 0
     - slices whose last record was accepted, modulo 2^32
   * - 0x10
     - SLICES_OUT
     - read
     - 0
     - slices whose last beat was sent, modulo 2^32
   * - 0x14
     - LAST_DESCRIPTOR
     - read
     - 0
     - bits 31:0 of the last descriptor sent
   * - 0x18
     - COUNTER_CLEAR
     - write
     - 
     - bit 0 clears SLICES_IN, bit 1 clears SLICES_OUT; reads as 0

A write updates only the bytes whose ``lite_wstrb`` bit is set.
A write to a read-only register has no effect and gets OKAY.
A read or write of any other address gets SLVERR, and a read then returns 0.

Each core event reaches its register within 12 ``clk_lite`` cycles of its event at the ports: for SLICES_IN the acceptance of ``rec_tlast``, for SLICES_OUT the transfer of the slice's last beat, and for OVER_TARGET, FAILED and LAST_DESCRIPTOR the transfer of the descriptor.
RECORD_ERROR is set within 12 ``clk_lite`` cycles of the ingress finding the fault, which comes before the rejected descriptor.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - write address and write data in either order or together
     - the slave holds whichever comes first and writes when it has both; ``lite_bvalid`` rises in the cycle after the second is accepted
   * - a second write before the first's response
     - not accepted: ``lite_awready`` and ``lite_wready`` stay low from the acceptance of a channel's beat until the write response transfers
   * - a second read before the first's data
     - not accepted: ``lite_arready`` stays low until the read data transfers; ``lite_rvalid`` rises in the cycle after the read address is accepted
   * - a read accepted in the cycle in which a write is accepted, to the same register, or to a counter that the write clears through COUNTER_CLEAR
     - the read returns the value from before the write
   * - such a read accepted in a later cycle
     - the read returns the value after the write: CTRL as written, the STATUS bits that the write cleared at 0 unless an event has set them again, and a cleared counter counted from 0
   * - a write of 1 to a STATUS bit in the cycle in which its event arrives
     - the bit stays set, because the event wins
   * - COUNTER_CLEAR in the cycle in which its counter counts
     - the clear acts first, so the counter then holds the count of that cycle
   * - a drain command to one pass and release commands to the others
     - sent together; each pass acts on its own command
   * - a release of a buffer in the cycle in which its pass waits for a free buffer
     - the pass starts writing the freed buffer in the next cycle
   * - a slice's result arrives while the output is stalled by ``bs_tready`` low
     - the result waits in its pass, which keeps the slice in its buffer; slices leave in order once ``bs_tready`` rises, and a pass with both buffers full takes no new slice, which stops the broadcast through ``bc_room``
   * - ``rst_n`` falls while a record or an output beat is in transfer
     - within six ``clk`` edges ``rec_tready`` and ``bs_tvalid`` fall; a record or beat transferred in those cycles is lost with every slice in flight, the output slice ends without ``bs_tlast``, and the registers keep their values
   * - ``rst_lite_n`` falls while an AXI4-Lite transaction is open
     - the transaction is dropped and its response never comes; the registers return to their reset values and the core keeps working
   * - either reset falls while a core event crosses to ``clk_lite``
     - the event is counted once or not at all, never twice; events within 12 ``clk_lite`` cycles of either reset may be missed
   * - a rejected slice next to a failed slice or one over its target
     - each leaves in its turn with its own status; the rejected one sets RECORD_ERROR alone, the others FAILED or OVER_TARGET
   * - rejected slices back to back, with both buffers of every pass in use
     - each leaves in its turn as a rejected descriptor; the passes take each as a short closed slice, so stores, buffers and ``bc_room`` work as for good slices
   * - ENABLE cleared while a rejected slice is in flight
     - the slice is accepted to its ``rec_tlast`` and leaves as rejected; no record of a new slice is accepted
   * - ``rst_n`` falls while a rejected slice is committed or its descriptor is held by ``bs_tready``
     - as for any slice: the descriptor is lost unless it transfers within the six cycles, the verdicts in flight are cleared, and RECORD_ERROR keeps its value; if the front end then sends the rest of a slice that the reset cut, that rest leaves as a rejected slice
   * - ``rst_lite_n`` falls while a rejected slice is in flight
     - the core sends the rejected descriptor; RECORD_ERROR is set unless the event falls within the 12 ``clk_lite`` cycles of the reset
   * - a faulty record in the 512th place, record 511
     - the slice is cut at record 511 and rejected, and its later records are dropped
   * - a wide group at record 511, whose tail would be the 513th record
     - the slice has more than 512 records, so it is cut at record 511 and rejected; the wide group is not stored
   * - a slice of exactly 512 records whose last record ends the slice
     - a good slice
   * - a record offered, or an AXI4-Lite request made, in the first cycle after a reset ends
     - not accepted until the ready outputs rise, as the specification's reset lengths give (``rec_tready`` 7 ``clk`` cycles after ``rst_n`` rises, the AXI4-Lite ready outputs no earlier than 3 ``clk_lite`` cycles after ``rst_lite_n`` rises)

Partition ports
---------------

Every input of ``mpre_pass`` goes straight to a flip-flop, and every output comes from one.
All ports are on ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, from the top's registered fan-out tree
   * - ``cfg_offset``
     - in
     - 3
     - quantizer offset K, tied at the top
   * - ``bc_valid``, ``bc_data[63:0]``
     - in
     - 65
     - broadcast word, record halves with bits 63 to 0 first
   * - ``bc_room``
     - out
     - 1
     - high while at least 16 FIFO words are free; low in reset
   * - ``res_valid``, ``res_data[37:0]``
     - out
     - 39
     - a one-cycle result of a finished slice, as ``result_t``
   * - ``rd_cmd_valid``, ``rd_cmd_drain``, ``rd_cmd_buffer``
     - in
     - 3
     - command: drain (1) or release (0) the named buffer
   * - ``rd_pull``
     - in
     - 1
     - asks for one more drained word
   * - ``rd_valid``, ``rd_data[63:0]``, ``rd_last``, ``rd_bytes[2:0]``
     - out
     - 69
     - one drained word; on the last, ``rd_bytes`` is its number of valid bytes less one
   * - ``scan_en``, ``test_mode``, ``scan_in[7:0]``
     - in
     - 10
     - test inputs
   * - ``scan_out[7:0]``
     - out
     - 8
     - scan chain outputs

**Broadcast.**
``bc_valid`` carries no ready: the partition must take every word.
The top sends a word only while the AND of all eight ``bc_room`` outputs, as it arrives through at most 6 registered stages, is high, so at most 12 words arrive after ``bc_room`` falls.

**Results.**
A pass reports each finished slice once, with ``res_valid`` high for one cycle.
It has two buffers and starts a slice only in a free buffer, so at most two of its results are waiting for a command.

**Drain.**
The top sends each pass one command for each slice, in slice order: a drain to the chosen pass and a release to every other.
A drained slice is the ``ceil(E / 4)`` entry point words followed by the slice's data words, unescaped, with byte 0 in bits 7 to 0.
The pass emits one word, with ``rd_valid`` high for one cycle, two cycles after each ``rd_pull`` that reaches its pin while a drain runs, and marks the last word with ``rd_last``.
A pull may come in the same cycle as its drain command.
Pulls while no drain runs are ignored.
A drained or released buffer is free in the cycle after the last word leaves or the release arrives.
Outputs ``rd_valid``, ``rd_data``, ``rd_last`` and ``rd_bytes`` are zero whenever ``rd_valid`` is low, because the top merges all passes by AND-OR.
