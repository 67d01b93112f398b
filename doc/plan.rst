INLET-MPRE specification
========================

INLET-MPRE is the multi-pass CABAC slice re-encoder of the broadcast headend encoder chip.
The front end delivers each HEVC slice as syntax records.
The block codes the slice eight times at once, in eight identical pass partitions, each at a coarser quantizer than the last, and sends the finest version whose size fits the slice's byte target.
It pads that version with cabac_zero_words to within two bytes of the target, inserts emulation prevention and sends the slice data on a 64-bit AXI4-Stream, in the order in which the slices arrived.

The block is built in ASAP7 at 800 MHz at the SS corner (0.63 V, 100 C) with the long-life grade.
It has two levels.
The partition ``mpre_pass`` is hardened once and placed eight times.
The top ``inlet_mpre`` holds the record path, the selection and output path, the AXI4-Lite registers and the partition instances ``u_pass0`` to ``u_pass7``.
Instance ``u_passK`` codes at quantizer offset +K, which it reads from its tied input ``cfg_offset``.
Ports and registers are given in the INLET-MPRE interface, sections Top ports and Registers.

Normal operation
----------------

The front end sends a slice as a sequence of 128-bit records on ``rec_*``, one record a beat, with ``rec_tlast`` on the last record.
The first record of a slice is its header, and its last record ends with the end of slice.
A slice holds at most 512 records.
A slice that breaks these rules leaves as a rejected descriptor (section Malformed slices).

The top writes the slice into one of its two record stores while it replays the previous slice from the other.
Replay reads each 256-bit store word and sends it as four 64-bit broadcast words, one a cycle, to all eight partitions at once.
A slice that ends in the low half of its last word sends only that half, as two words.
Each partition writes the words into its record FIFO, rebuilds the records, requantizes the levels at its own offset, binarizes the syntax, selects contexts, codes the bins with the binary arithmetic encoder and packs the bytes into one of its two bitstream buffers.
When a partition has coded the slice's last bin, it reports a result to the top: the escaped size of the coded slice, an overflow flag, the target as it read it from the header, the buffer that holds the slice and the number of entry points.

When all eight results of the oldest slice are in, the selector chooses one partition.
It then asks that partition to drain its buffer and the seven others to release theirs.
The output formatter sends a descriptor beat, the entry point beats, and the slice data through the emulation prevention inserter followed by the cabac_zero_words.

Records
-------

Every record is 128 bits wide.
Bits 127 to 124 give its type.
Fields not listed are reserved and are sent as zero.
A level is a two's complement number.

.. list-table:: Record types
   :header-rows: 1

   * - Type
     - Name
     - Content
   * - 1
     - header
     - first record of every slice
   * - 2
     - syntax
     - up to four mode syntax elements
   * - 3
     - transform block
     - one transform block's scan, size and per-offset last positions
   * - 4
     - group
     - one 4x4 coefficient group, levels from -64 to 63
   * - 5
     - wide group
     - first half of a 4x4 coefficient group, levels from -8192 to 8191
   * - 6
     - wide group tail
     - second half of a wide group, always right after type 5

.. list-table:: Header record
   :header-rows: 1

   * - Bits
     - Field
   * - 123:108
     - byte target of the slice data, escaped, without the slice header
   * - 107:102
     - slice QP, 0 to 51
   * - 101:100
     - slice_type (0 B, 1 P, 2 I)
   * - 99
     - cabac_init_flag
   * - 98
     - entropy_coding_sync_enabled_flag (WPP)
   * - 97
     - sign_data_hiding_enabled_flag
   * - 96:92
     - Cb QP offset, the sum of pps_cb_qp_offset and slice_cb_qp_offset, -12 to 12
   * - 91:87
     - Cr QP offset, the sum of pps_cr_qp_offset and slice_cr_qp_offset, -12 to 12

A syntax record holds up to four elements of 30 bits.
Element j (0 to 3) lies in bits 30j+29 to 30j, and element 0 is coded first.
An element with identifier 0 is padding and is ignored.

.. list-table:: Syntax element, 30 bits
   :header-rows: 1

   * - Bits
     - Field
   * - 29:25
     - element identifier
   * - 24:22
     - context increment, where the element uses one
   * - 21:6
     - value
   * - 5:0
     - parameter

.. list-table:: Transform block record
   :header-rows: 1

   * - Bits
     - Field
   * - 123:122
     - cIdx (0 luma, 1 Cb, 2 Cr)
   * - 121:119
     - log2TrafoSize of the block, 2 to 5
   * - 118:117
     - scanIdx (0 up-right diagonal, 1 horizontal, 2 vertical)
   * - 116:109
     - coded mask: bit D is set when the block has a nonzero level at offset D
   * - 108:101
     - forced mask: bit D is set when the block is coded at offset D with one forced level (see below)
   * - 10D+9:10D+5
     - LastSignificantCoeffY at offset D, for D from 0 to 7
   * - 10D+4:10D
     - LastSignificantCoeffX at offset D

The group records of a transform block follow its transform block record, in decreasing subblock index i, which is the order in which they are coded.
Only groups with a nonzero level at the base quantizer are sent, apart from that group of a forced block (Requantization, Forced level).
Any other group is all zero.

.. list-table:: Group records
   :header-rows: 1

   * - Record
     - Bits
     - Field
   * - group
     - 123:118
     - subblock index i within the transform block's subblock scan
   * - group
     - 7n+6:7n
     - level at scan position n (0 to 15) within the group
   * - wide group
     - 123:118
     - subblock index i
   * - wide group
     - 14n+13:14n
     - level at scan position n, for n from 0 to 7
   * - wide group tail
     - 14(n-8)+13:14(n-8)
     - level at scan position n, for n from 8 to 15

Scan position n within a group follows ScanOrder[2][scanIdx][n] of ITU-T H.265, clause 6.5.3 to 6.5.5.

HEVC subset
-----------

The block codes the slice data of one slice segment, as ITU-T H.265 (version 1 syntax, Main profile) defines it, under these conditions, which the INLET-MPRE integration notes repeat under Parameter sets:

* 4:2:0, 8 bits, CTB size and minimum coding block size as the front end chooses.
* cu_qp_delta_enabled_flag, transquant_bypass_enabled_flag, transform_skip_enabled_flag, pcm_enabled_flag and scaling_list_enabled_flag are 0. Tiles are off. Every slice is one independent slice segment.
* With WPP, a slice starts at the start of a CTB row.
* Base levels lie within -8192 to 8191.

Each pass codes at the quantizer offset D = min(K, 51 - slice QP), where K is its ``cfg_offset``.
The descriptor gives the offset that the chosen pass applied, so that the slice header writer can set slice_qp_delta.

Requantization
--------------

A pass scales every level by 2^(-D/6).
With a base level L, the product is p = abs(L) x M, where M is the scale for the block's component, and the requantized magnitude is q = (p + 5461) >> 14 with the sign of L.
The rounding remainder is r = (p + 5461) mod 16384.

.. list-table:: Scale M by offset
   :header-rows: 1

   * - Offset
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - M
     - 16384
     - 14596
     - 13004
     - 11585
     - 10321
     - 9195
     - 8192
     - 7298

Luma blocks use M at offset D.
Chroma blocks use M at offset Dc = QpC(QP + D + offset) - QpC(QP + offset), where offset is the header's Cb or Cr offset and QpC is the mapping of ITU-T H.265, Table 8-10, applied to Clip3(0, 57, QP + D + offset) and Clip3(0, 57, QP + offset).
Because the mapping flattens from 30 to 43, chroma levels then keep the amplitude that the decoder's chroma step expects.

**Sign data hiding repair.**
When the header's sign_data_hiding_enabled_flag is 1, each group is checked after requantization.
Let first and last be the lowest and highest scan positions in the group with a nonzero requantized level.
If last - first > 3, the sign of the level at first is hidden, and the sum of the group's magnitudes must be even when that level is positive and odd when it is negative.
Where it is not, the pass adds one to the magnitude of one level: among the positions from first to last whose base level is nonzero, the one with the largest remainder r, the lowest position on a tie.
A level at 0 so raised takes the sign of its base level.
The repair never clears a level, so first, last, the group's coded_sub_block_flag and the block's last position do not change, and one step always restores the parity.

**Forced level.**
An inter coding unit coded as merge 2Nx2N has rqt_root_cbf inferred as 1.
When its transform tree is not split and both chroma blocks are empty at offset D, cbf_luma is inferred as 1 too.
If the luma block is then empty at D, the front end sets bit D of the block's forced mask and gives the block's base last position as its last position at D.
The pass codes that block with a single level of magnitude 1, with the base level's sign, at the last position, so that every pass emits a legal slice.
If the luma block holds no level at the base quantizer, the front end gives it one last position of its choice at every forced offset, and one group record that holds a level of 1 or -1 at that position.

Per-offset flags
----------------

Coded block flags come before the levels that they describe, so no pass can derive them from its own levels in time.
The front end therefore sends, with each flag, an eight-bit mask that gives its value at every offset, and the transform block record gives the last position at every offset.
Each pass reads bit D.
The front end derives the masks from the rules above, and the reference model does the same.

A pass follows these rules, in order of the syntax:

* rqt_root_cbf equal to 0 at D: every following split_transform_flag, cbf_cb, cbf_cr and cbf_luma element and every transform block and group record is dropped, up to the next element of another identifier.
* cbf_cb or cbf_cr at trafoDepth greater than 0 (its context increment): coded only when the same flag at trafoDepth - 1 was 1 at D, else dropped and taken as 0.
* cbf_luma with parameter bit 0 set (trafoDepth 0 of an inter coding unit): coded only when cbf_cb or cbf_cr at trafoDepth 0 is 1 at D, else inferred as 1 and not coded.
* A transform block record with coded mask bit D equal to 0: the record and its group records are dropped.
* Group records whose subblock index lies above the subblock of the last position at D are dropped.

Syntax elements
---------------

Each element is binarized as ITU-T H.265, clause 9.3.3, gives, with the bins, contexts and values below.
ctx names a context of the map in the next section, plus the element's context increment where one is given.

.. list-table:: Element identifiers
   :header-rows: 1

   * - Id
     - Element
     - Value and parameter
     - Bins
   * - 1
     - end of CTU
     - bit 0 end_of_slice_segment_flag, bit 1 end of a CTB row (WPP), bit 2 second CTU of its row (WPP)
     - terminate bin end_of_slice_segment_flag; at a row end, also the terminate bin end_of_subset_one_bit equal to 1
   * - 2
     - sao_merge_left_flag or sao_merge_up_flag
     - flag
     - one bin, ctx sao_merge
   * - 3
     - sao_type_idx_luma or sao_type_idx_chroma
     - 0 to 2
     - TR cMax 2, bin 0 ctx sao_type, bin 1 bypass
   * - 4
     - sao_offset_abs
     - value, parameter cMax
     - TR, bypass
   * - 5
     - sao_offset_sign
     - flag
     - one bypass bin
   * - 6
     - sao_band_position
     - 0 to 31
     - FL 5 bits, bypass
   * - 7
     - sao_eo_class_luma or sao_eo_class_chroma
     - 0 to 3
     - FL 2 bits, bypass
   * - 8
     - split_cu_flag
     - flag
     - one bin, ctx split_cu + increment
   * - 9
     - cu_skip_flag
     - flag
     - one bin, ctx cu_skip + increment
   * - 10
     - pred_mode_flag
     - flag
     - one bin, ctx pred_mode
   * - 11
     - part_mode
     - bin string, parameter bin count 1 to 4, first bin in the highest used bit
     - bin 0 ctx part_mode + 0, bin 1 ctx part_mode + 1, bin 2 ctx part_mode + increment when the increment is 2 or 3 and bypass when it is 0, bin 3 bypass
   * - 12
     - prev_intra_luma_pred_flag
     - flag
     - one bin, ctx prev_intra
   * - 13
     - mpm_idx
     - 0 to 2
     - TR cMax 2, bypass
   * - 14
     - rem_intra_luma_pred_mode
     - 0 to 31
     - FL 5 bits, bypass
   * - 15
     - intra_chroma_pred_mode
     - 0 to 4
     - 4 gives bin 0 equal to 0; 0 to 3 give bin 0 equal to 1 and the value as FL 2 bits; bin 0 ctx chroma_mode, the rest bypass
   * - 16
     - rqt_root_cbf
     - mask
     - one bin, ctx rqt_root_cbf
   * - 17
     - merge_flag
     - flag
     - one bin, ctx merge_flag
   * - 18
     - merge_idx
     - value, parameter MaxNumMergeCand - 1
     - TR, bin 0 ctx merge_idx, the rest bypass
   * - 19
     - inter_pred_idc
     - bin string, parameter bin count 1 or 2, first bin in the highest used bit
     - bin 0 ctx inter_pred + increment, bin 1 ctx inter_pred + 4
   * - 20
     - ref_idx_l0 or ref_idx_l1
     - value, parameter num_ref_idx_active - 1
     - TR, bins 0 and 1 ctx ref_idx + bin index, the rest bypass
   * - 21
     - mvp_l0_flag or mvp_l1_flag
     - flag
     - one bin, ctx mvp_flag
   * - 22
     - abs_mvd_greater0_flag
     - flag
     - one bin, ctx mvd_gt0
   * - 23
     - abs_mvd_greater1_flag
     - flag
     - one bin, ctx mvd_gt1
   * - 24
     - abs_mvd_minus2
     - value
     - EG1, bypass
   * - 25
     - mvd_sign_flag
     - flag
     - one bypass bin
   * - 26
     - split_transform_flag
     - flag, increment 5 - log2TrafoSize
     - one bin, ctx split_transform + increment
   * - 27
     - cbf_luma
     - mask, increment 1 at trafoDepth 0 and 0 below, parameter bit 0 as above
     - one bin, ctx cbf_luma + increment
   * - 28
     - cbf_cb
     - mask, increment trafoDepth
     - one bin, ctx cbf_chroma + increment
   * - 29
     - cbf_cr
     - mask, increment trafoDepth
     - one bin, ctx cbf_chroma + increment

Residual coding follows ITU-T H.265, clause 7.3.8.11, for each transform block that a pass codes: the last position from the transform block record, then each group from the last subblock down to subblock 0, with coded_sub_block_flag, sig_coeff_flag, coeff_abs_level_greater1_flag, coeff_abs_level_greater2_flag, sign bits (one hidden where the sign data hiding rule says so) and coeff_abs_level_remaining with the Rice parameter reset to 0 at each group.
Context increments are those of clause 9.3.4.2.
Missing groups and groups that requantize to zero are coded as coded_sub_block_flag equal to 0, except where the flag is inferred.

Contexts
--------

The pass keeps 149 contexts, numbered in the order in which a CTB row's first bins use them.
Each holds a 6-bit pStateIdx and valMps.
Initial values come from ITU-T H.265, Tables 9-5 to 9-37, for the pass's initType (0 for I slices, 1 or 2 for P and B slices as cabac_init_flag selects, clause 9.3.2.2), computed at QP = slice QP + D.

.. list-table:: Context map
   :header-rows: 1

   * - First index
     - Count
     - Contexts
   * - 0
     - 1
     - sao_merge
   * - 1
     - 1
     - sao_type
   * - 2
     - 3
     - split_cu
   * - 5
     - 3
     - cu_skip
   * - 8
     - 1
     - pred_mode
   * - 9
     - 4
     - part_mode
   * - 13
     - 1
     - prev_intra
   * - 14
     - 1
     - chroma_mode
   * - 15
     - 1
     - merge_flag
   * - 16
     - 1
     - merge_idx
   * - 17
     - 5
     - inter_pred
   * - 22
     - 2
     - ref_idx
   * - 24
     - 1
     - mvp_flag
   * - 25
     - 1
     - mvd_gt0
   * - 26
     - 1
     - mvd_gt1
   * - 27
     - 1
     - rqt_root_cbf
   * - 28
     - 3
     - split_transform
   * - 31
     - 2
     - cbf_luma
   * - 33
     - 4
     - cbf_chroma
   * - 37
     - 18
     - last_sig_coeff_x_prefix
   * - 55
     - 18
     - last_sig_coeff_y_prefix
   * - 73
     - 4
     - coded_sub_block_flag
   * - 77
     - 42
     - sig_coeff_flag
   * - 119
     - 24
     - coeff_abs_level_greater1_flag
   * - 143
     - 6
     - coeff_abs_level_greater2_flag

Within each element, the index adds the context increment of ITU-T H.265, clause 9.3.4.2, to the first index.
A context for which the standard gives no initValue at the pass's initType (those of inter elements in I slices) is initialized with initValue 154.

Arithmetic coding and substreams
--------------------------------

The encoder follows the arithmetic encoding process of ITU-T H.265, clause 9.3.5, which is informative.
Each cycle it takes one step: up to ``BYPASS_BINS`` bypass bins, then at most one regular or terminate bin.
``BYPASS_BINS`` is 2.
The requirements allow 2 to 8, and the value was chosen at the first synthesis of the whole partition as the one that brings the partition nearest its estimate of 27,000 cells (Run 001, cell count against BYPASS_BINS, gives the counts for 2 to 6).
The value moves the size by only about 3% over that range, because the bypass path is small beside the residual coding logic, and every value leaves the partition above the estimate.
Bypass bins leave the range unchanged, so they shift into low ahead of the regular bin in the same cycle.

A terminate bin equal to 1 flushes the encoder, as the flushing procedure of that clause gives.
The last bit that the flush writes is the rbsp_stop_one_bit after end_of_slice_segment_flag, and the alignment_bit_equal_to_one after end_of_subset_one_bit.
Zero bits then complete the byte.
Because the last byte of every substream holds that one bit, it is never zero, so no emulation prevention byte ever falls on a substream boundary.

With WPP, each CTB row is a substream.
After the second CTU of a row (the end of CTU element's bit 2), the pass saves its contexts to the context bank.
At the start of each later row of the slice, it restores them from the bank if the row before saved them, or initializes them if it did not (a row of one CTU).
The first row of a slice always initializes.

**Save.**
A bank word holds nine contexts (word w holds contexts 9w to 9w+8), so the array fills 17 words.
When the sync point passes, every word of the working array that already holds its restored or initialized contexts is marked pending.
The first time the encoder updates a context in a pending word, that word is written to the bank, in that cycle, with its old value, and is no longer pending.
A word still pending at the row end is left out of the restore, because the working array still holds its snapshot value.
A word not yet restored when the sync point passes is not marked, because its bank copy is already the value that the snapshot needs.

**Row start cycle model.**
The restore starts in the cycle after the last context-coded bin of the row leaves the encoder, and reads one word a cycle in word order, skipping words still pending.
Word w is usable 2 + w cycles after the restore starts, at the earliest.
The row's closing terminate bins and flush take at least three cycles, and the first bins of a row use the lowest words (SAO, split and skip contexts), so a row start costs no cycle when the row's first CU needs no context above word 3 within its first 5 steps.
A bin whose context word is not yet restored waits for it.

Slice initialization computes the nine contexts of one bank word a cycle, in word order, so the array fills in 17 cycles.
A bin goes ahead as soon as its context's word is written, so a slice start costs about 2 cycles when its first bins use the low words.

Bit packing and sizes
---------------------

The bit packer resolves carries, forms bytes and writes 64-bit words into the pass's buffer, with the first byte in bits 7 to 0.
It also counts the emulation prevention bytes that the output will insert, so the escaped size is the slice's bytes plus those.
An emulation prevention byte is inserted before any byte from 0x00 to 0x03 that follows two zero bytes of the escaped stream.
The count starts afresh with each slice.

The entry points are the escaped sizes of each substream but the last, in bytes, so that entry_point_offset_minus1[i] is the i-th size minus 1.
A slice has at most 16 substreams.

A buffer holds 2048 bytes.
A pass whose slice passes that size stops writing, keeps consuming the slice's records, and reports overflow.
The escaped size saturates at 4095.

Selection and output
--------------------

A pass is eligible when it did not overflow and its escaped size is at most the target.
The selector takes the lowest eligible offset.
Passes that share an offset D are taken by K: the lowest eligible K, or with none eligible the highest K that did not overflow.
With none eligible, it takes the highest offset that did not overflow, sends the slice without padding and sets the sticky flag OVER_TARGET.
With all eight overflowed, it sends a failed descriptor with no payload and sets the sticky flag FAILED, so that slice order and progress are kept.

The slice leaves as beats of 64 bits, with byte 0 in ``bs_tdata[7:0]``:

1. The descriptor beat.
2. One beat for each four entry points, as 16-bit values, the first in bits 15 to 0. Unused lanes are zero.
3. The escaped slice data, followed by ``floor((target - size) / 3)`` cabac_zero_words, each sent as the three bytes 0x00 0x00 0x03. These bytes are packed without gaps, and ``bs_tkeep`` marks the valid bytes of the last beat, which carries ``bs_tlast``. Bytes outside ``bs_tkeep`` are zero.

A failed slice is the descriptor beat alone, with ``bs_tlast``.
The bytes sent are the escaped size plus three for each cabac_zero_word, so a slice within its target ends at most two bytes short of it.

.. list-table:: Descriptor beat
   :header-rows: 1

   * - Bits
     - Field
   * - 11:0
     - escaped size of the slice data in bytes (0 for a failed slice)
   * - 15:12
     - entry point count
   * - 18:16
     - QP offset applied, D
   * - 21:19
     - pass chosen, K
   * - 23:22
     - status: 0 within target, 1 over target, 2 failed, 3 rejected
   * - 46:32
     - cabac_zero_word count
   * - 63:48
     - byte target, as the header gave it

Malformed slices
----------------

The top's record ingress judges every record of a slice in the cycle in which it takes the record from its skid buffer, ahead of the store write that holds it.
The slice is malformed when any of the faults below is seen, with records counted from 0 within the slice.

.. list-table:: Faults
   :header-rows: 1

   * - Fault
     - Record that shows it
   * - first record is not a header
     - record 0
   * - header after the first record
     - the header
   * - record of type 0 or 7 to 15
     - that record
   * - syntax record with an element identifier above 29 in any slot
     - that record
   * - wide group tail whose previous record is not a wide group
     - the tail
   * - wide group whose next record is not its tail
     - the next record, or the wide group when it carries ``rec_tlast``
   * - end of slice before the slice's last element, in a record before ``rec_tlast`` or ahead of an element of nonzero identifier in its record
     - the record with the end of slice
   * - end of slice whose element also marks a row end (value bit 1), in any slice, with or without WPP
     - that record
   * - last record holds no end of slice (a slice of a header alone, too)
     - the record with ``rec_tlast``
   * - more than 512 records
     - record 511 without ``rec_tlast``

The end of slice is an end-of-CTU element (identifier 1) whose value bit 0, end_of_slice_segment_flag, is set.
Its value bit 2 (second CTU of its row) may be set with it, and the pass then saves the WPP snapshot as usual.
These are the only faults judged.
A pass's parser flags the first six kinds too, and its flag also sets RECORD_ERROR, but no faulty record reaches a pass, so the flag stays clear and never decides a verdict.
Fields whose values lie outside their stated ranges are not judged and are coded as they are given: reserved bits that are not zero, a slice QP above 51 (the pass then codes at offset 0), a cIdx of 3 or a log2 size outside 2 to 5, and element values outside their binarization.
Group records out of their order are not judged either. A pass codes a group that a transform block lacks as all zero, and drops a group that comes after its place in the scan.
A slice of more than 16 substreams is not judged, and its descriptor gives 15 entry points, so the later substreams have none.
Such a slice leaves as coded data with status 0 or 1, and it may not decode.

A malformed slice leaves in its turn as its descriptor beat alone, with ``bs_tlast`` and ``bs_tkeep`` all ones.
The descriptor has status 3 and zero in every other field, so the beat is 0x0000_0000_00C0_0000.
RECORD_ERROR is set when the ingress finds the fault. FAILED and OVER_TARGET are left as they are.
The slice counts in SLICES_IN at its ``rec_tlast`` and in SLICES_OUT at its descriptor, like any other slice, so SLICES_OUT can count it first when the slice is cut long before its end.
Every record of the slice is accepted up to ``rec_tlast``, and every other slice leaves as it would without it.

**Closing the slice.**
At the record that shows the first fault, the ingress stops storing the slice and closes it itself.
In place of that record it writes one store word whose high half is an end-of-slice record.
It makes that record from the faulty one by rewriting only the fields that a pass decodes: the type becomes syntax, element 0 becomes an end of CTU with value bits 0 to 2 set to end of slice alone, and the identifiers of elements 1 to 3 become 0, so that those slots are padding.
The low half keeps the record before the fault when that record belongs in the low half and is not a wide group.
Otherwise the low half keeps its record with the type rewritten: to a header when the fault is at record 0, to a wide group tail when the record before the fault is a wide group in the previous store word, and to a group in every other case.
The fields that are not rewritten keep whatever the record held. The pass decodes them as it would any header, tail or group, and since the slice is rejected, its coded bytes are never sent.
Rewriting a few fields rather than whole records keeps the store's write data path short, because only 31 of its 256 bits need a select.
The ingress accepts the later records of the slice and drops them until ``rec_tlast``.
Every stored slice therefore begins with one header, ends with one end of slice and holds whole wide groups, so each pass opens it in one buffer, closes it and reports one result.
The passes are not changed and never see a faulty record.
They code the closed slice, and its results are discarded.
A transform block cut off before its groups is coded with the missing groups as zero, as above.

**Verdict.**
The ingress registers each slice's verdict and writes it, in slice order, into a 64-entry queue beside it in the west column.
The queue holds its head entry in a register, which the selector in the east column reads across the die, and it takes the head off when the commit comes back across the die from a register two cycles after the commit, so that the new head is ready three cycles after the commit.
The next commit comes at least 5 cycles later, because the output sequencer takes a new slice only after the descriptor of the last one, which needs 4 cycles to form.
The queue stands in the west because the east column's clock leaves and the spine's east end have no room for its 78 flip-flops and their wiring.
A rejection is sent in the cycle after the closing word is written, so the commit never waits for the dropped records.
A good verdict is sent in the cycle after the slice's last record is taken, which is also the cycle after its last store word is written.
The next slice's verdict cannot come earlier, because its records follow the ``rec_tlast`` of this one.
The selector commits the oldest slice when all eight results are in, as before.
For a rejected slice it releases the buffer of every pass and sends the rejected descriptor, as it does for a failed slice, so the commit budget holds.
The commit does not wait for the verdict, because the verdict always arrives first.
It is queued 1 cycle after the last store word is written, while the last result of the slice comes at least 19 cycles after that word (store read 1, hold 1, four broadcast words 4, spine stages 4 to column 0, the partition's input register 1, record FIFO 2, parser 1, header steps 5, and the result spine 4 at the top).
An assertion in the top checks at every commit that the verdict is queued.

A verdict stays queued from its slice's fault or ``rec_tlast`` to the commit.
Counted with slices of the smallest size, one store word or 4 broadcast words, at most these slices hold a queued verdict: 2 in the record stores, 2 in the replay register and the broadcast spine, 33 wholly or partly in a pass's record FIFO (128 words, which the words in flight share under ``bc_room``), 11 in the requantizer's and binarizer's token queues (7 and 4 places, 1 token a slice at least), 2 in the encoder and packer, and 2 in the pass's buffers.
That is at most 52 verdicts, so the queue of 64 never fills.
An assertion in the top checks it in every testbench run.

Throughput
----------

Let R be the number of regular and terminate bins and Y the number of bypass bins that the offset-0 pass codes for a slice.
A step holds up to ``BYPASS_BINS`` bypass bins followed by one regular or terminate bin, and a bypass run always ends at a terminate or regular bin, so the pass needs at most R + floor(Y / BYPASS_BINS) steps.
With records offered every cycle and ``bs_tready`` held high, the interval between the descriptor beats of two consecutive slices is at most R + ceil(Y / BYPASS_BINS) + 40 cycles for the later slice: context initialization, 20 cycles of pipeline fill and flush, and the rest as margin.
The first slice after a reset is not held to it, because the record stores fill first.

The output carries 8 bytes a cycle.
A slice needs 1 + ceil(E / 4) + ceil(B / 8) beats, for E entry points and B bytes of slice data and padding.
Where the earlier slice's beat count plus 9 exceeds the later slice's coding interval, as for a heavily padded slice or a long slice followed by a short one, the output sets the interval instead, and it is then at most that beat count plus 9 cycles.

Replay starts a slice as soon as the previous slice's replay has ended and the slice's first store word is written, so a long slice behind a short one does not wait for its own input to end.
The ingress judges each record in the cycle in which it takes it from the skid buffer, so a good slice meets no added delay.

The bound also needs the broadcast to keep ahead of the coding.
A pass takes each record in at least 2 cycles, so the interval is at most the larger of that bound and the sum, over the slice's records, of the larger of 2 and the record's steps at offset 0, plus 40 cycles.

A rejected slice is not held to the bound.
The passes code it up to its first fault, and its store stays in use until its ``rec_tlast``, however long its dropped records last.
The slice after it cannot arrive before that ``rec_tlast``, so its interval counts from the later of the rejected descriptor and 16 cycles after its own first record is accepted, which covers the record path to pass 0 (about 13 cycles), and it is held to the bound from there.

**Commit.**
From the cycle in which the last pass reports a slice's result at its ``res_*`` port to the descriptor beat on ``bs_*``, at most 16 cycles pass when the output is idle and ready: result spine 4, selection 2, descriptor 2, with the rest as margin.
The first drained word leaves within the same 16 cycles: result spine 4, selection 2, drain request 4, return spine 4 and output 2.
Each pass holds the first word of its oldest finished slice that is not yet drained in its output register, so that the drain returns it in one cycle.
A pass loads that register only when it is free and only for its oldest undrained slice, and reloads it after each drain or release.

Resets
------

Each reset pin is asynchronous.
Each is synchronized in its own domain by two flip-flops, which synchronize assertion as well as release.
The synchronizer's output, through registered stages of equal depth, is the reset of its domain's logic and also gates every ready and valid output of that domain, so that no port accepts a transfer while the logic behind it is in reset and no reset edge reaches any logic untimed.
All flip-flops use synchronous reset, except data registers that are always written before they are read (the context array).

The core die is about 720 um wide, so no single register can reach both port edges and every partition in one cycle.
The core synchronizer's output therefore passes through a registered tree of four stages (root, half, column and leaf) to every logic group, to each partition's reset pin and to one leaf register at each port edge.
Every branch has the same depth, so the top's logic and its ports enter and leave reset on the sixth ``clk`` edge after the pin.
Each partition registers its ``rst_n`` pin once more, as it registers every input, so it enters and leaves reset one ``clk`` edge later.
While a partition is in reset, and at the edge at which it leaves reset, its ``bc_room`` is low, so no record is broadcast to it and nothing at the ports changes.

.. list-table:: Reset lengths
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Ports back after release
   * - ``rst_n``
     - 16 ``clk`` cycles
     - ``rec_tready`` 7 ``clk`` cycles after ``rst_n`` rises, and never earlier than 3
   * - ``rst_lite_n``
     - 4 ``clk_lite`` cycles
     - AXI4-Lite ready outputs no earlier than 3 ``clk_lite`` cycles after ``rst_lite_n`` rises

A core reset alone clears every slice in flight.
Within six ``clk`` edges of ``rst_n`` falling, ``rec_tready`` and ``bs_tvalid`` fall, and a record or beat transferred in those six cycles is lost with the rest.
The downstream sees the current slice stop without ``bs_tlast``, and the next beat after the reset is the descriptor of the first slice that completes after it.
If the front end goes on with the rest of a slice that the reset cut, that rest arrives without its header and leaves as a rejected slice.
The AXI4-Lite registers keep their values.
Events of the last 12 ``clk_lite`` cycles before the core reset may be missing from the counters.

An AXI4-Lite reset alone returns the registers to their reset values and drops any transaction in progress, whose response never comes.
The core keeps working, and core events during the AXI4-Lite reset and in the first 12 ``clk_lite`` cycles after it ends, while the event transfer starts again, may not be counted.

The core and AXI4-Lite domains have a fixed 2:1 phase.
A toggle register in the ``clk_lite`` domain tells the core which ``clk`` edge is a ``clk_lite`` edge, and every signal from the core to the AXI4-Lite domain is held for two ``clk`` cycles starting at that edge, so that it is sampled exactly once.

Test
----

The design is full scan with muxed scan flip-flops, in ``SCAN_CHAINS`` (8) chains at each level.
In scan shift mode, ``test_mode`` and ``scan_en`` are 1 and both clocks run at 10 ns in phase.
``test_mode`` hands each reset to its pin in place of the synchronizer, so that the tester controls it.
Inside a partition, the flip-flops are cut into eight chains of 671 by location.
At the top, chain c runs from ``scan_in[c]`` through chain c of ``u_pass0`` to ``u_pass7`` in the RTL's series, so that every partition input keeps its connection from the RTL, which the equivalence checks compare.
From ``u_pass7`` in the west column it sweeps the die from west to east through its share of the top's own flip-flops and ends at ``scan_out[c]`` on the east edge, so that the output leg is short.
The top's ``clk`` flip-flops are cut into thin vertical strips from the west edge, and each strip's flip-flops are split by height into one share a chain, so every chain holds 461 or 462 of the top's own flip-flops.
The input leg from ``scan_in`` on the west edge to ``u_pass0`` in the east column crosses the die, because the RTL starts the series there.
The 164 ``clk_lite`` flip-flops lie in the west column and follow ``u_pass7`` in chain 0, between two lockup latches (DLLx1).
Each latch is clocked by the clock that launches into it and is transparent while that clock is low, so it holds the last bit for half a cycle: ``scan_lockup_clk`` stands ahead of the ``clk_lite`` flip-flops and ``scan_lockup_clk_lite`` behind them.
No chain starts or ends at a synchronizer's first stage.
The scan flip-flops have only an inverted output, so each flip-flop, and each inverter that timing repair puts on a chain, inverts the shifted bit. The scan shift simulation takes every chain's length and inversions from the netlist.
Clock gates are the kit's integrated clock gate, with their test enable on ``scan_en``.

Partition units
---------------

The partition is a pipeline of units, each in its own module, joined by valid and ready handshakes.
The structures ``syn_token_t``, ``step_t`` and ``result_t`` and the context map are defined once in the RTL package.

.. list-table:: Partition units
   :header-rows: 1

   * - Stage
     - Module
     - Job
   * - 1
     - ``mpre_rec_fifo``
     - record FIFO on the 128x64 register file, written from ``bc_*``, read as 128-bit records; lowers ``bc_room`` while fewer than 16 words are free
   * - 2
     - ``mpre_parser``
     - reads header and syntax records, applies the per-offset flag rules and drops what a pass does not code, issues tokens
   * - 2
     - ``mpre_requant``
     - requantizes groups with the sign data hiding repair and the forced level
   * - 3
     - ``mpre_binarizer``
     - turns tokens into steps, with residual coding and context increments
   * - 4
     - ``mpre_ctx_store``
     - working context array in flip-flops, initialization, bank save and restore, read with forwarding
   * - 5
     - ``mpre_bac``
     - binary arithmetic encoder, one step a cycle
   * - 6
     - ``mpre_packer``
     - carry resolution, bytes, escaped size, entry points
   * - 7
     - ``mpre_bs_buffers``
     - two 256x64 buffers, slice results, drain and release

**Tokens.**
The parser and requantizer issue ``syn_token_t`` tokens in coding order: one ``TOK_SLICE`` at each header, with the coding QP (slice QP + D), initType, the WPP and sign hiding flags, the target and D; one ``TOK_ELEM`` for each element that the pass codes, with a flag's value at D in place of its mask; one ``TOK_TB`` for each coded transform block, with its last position at D; one ``TOK_GROUP`` for each group that the block's records give at or below its last subblock, with 16 requantized levels; and one ``TOK_CTU_END`` for each end of CTU element.

**Steps.**
The binarizer issues ``step_t`` steps.
A ``STEP_BINS`` step carries up to ``BYPASS_BINS`` bypass bins (``byp[0]`` first) and then, when ``bin_valid`` is set, one regular bin with its context index or one terminate bin.
``end_of_slice`` marks the terminate bin end_of_slice_segment_flag equal to 1.
``row_end`` marks the terminate bin end_of_slice_segment_flag equal to 0 that ends a CTB row, so that the restore can start.
``STEP_SLICE_START`` carries the coding QP, initType, target and D and comes before the slice's first bins.
``STEP_SYNC`` follows the end of CTU that is the sync point.
``STEP_ROW_START`` follows the flush of a row and comes before the next row's first bins.

**Chunks.**
Each cycle the encoder hands the packer the bits that it shifted out of low: a count from 0 to ``CHUNK_BITS`` and the bits themselves, most significant first, with one more bit above them that is the carry into the bits already handed over.
A flush adds a mark after its last bit, which tells the packer to complete the byte with zeros and end the substream, and whether the slice ends there.

Floorplan
---------

The die is a wide rectangle, and data flows from west to east.
Two rows of four partitions face a horizontal spine.
Columns are counted from the east: column c holds ``u_pass(2c)`` in the south row and ``u_pass(2c+1)`` in the north row, so the low offsets, which finish last and are chosen most often, sit nearest the selector and the output.
The north row is the south row's partition mirrored about its x axis, so every partition's pins face the spine.

The west column holds the record ingress, the two record stores, the replay unit and the AXI4-Lite registers.
The east column holds the selector, the emulation prevention inserter and the output formatter.
The spine holds the broadcast, result, drain and return stages, one group per column, which a fence holds in place during global placement.
``rec_*``, ``lite_*``, ``rst_n``, ``rst_lite_n``, ``test_mode``, ``scan_en`` and ``scan_in`` are on the west edge, and ``bs_*`` and ``scan_out`` on the east edge.
Both clock pins are at the southwest corner.

Macros are placed only at R0, R180, MX or MY, because the process allows no turned gate.
The two record stores (33.25 by 84 um) stand side by side in the west column, their pin edges facing the ingress and replay logic between them.
In a partition, the record FIFO sits near the broadcast pins, the context bank next to the context array, and the two bitstream buffers (16.72 by 42 um, pins on one 42-um edge) side by side along the long edge away from the spine, their pins toward the logic.

**Sizes.**
Utilization counts cells, taps and macros over the core.
The first estimate was a partition of about 3,000 um2 of cells (27,000 cells) and 1,919 um2 of macros (one 128x64 and one 64x64 register file and two 256x64 SRAMs), so a core of about 9,100 um2 at 54%, or 121 by 75 um.
The outline below is the one that the frozen RTL gives in run 008, and the flow derives it again from the netlist at every run.

.. list-table:: Outline at RTL freeze
   :header-rows: 1

   * - Level
     - Derivation
     - Core (um)
     - Die (um)
   * - ``mpre_pass``
     - 3,859 um2 of cells, 391 um2 that the scan flip-flops add, 1,919 um2 of macros, 12 um2 of port buffers and about 2,520 taps make 6,255 um2, which is 54.0% of a core of 11,578 um2 at 1.6:1, rounded to the site grid and the rows
     - 136.134 x 85.050
     - 138.294 x 87.210, with a 1.08-um core margin
   * - ``inlet_mpre``
     - width: margins 2 x 1.08, west column 104.328 (a 14.04-um strip for the port buffers, the two record stores side by side with a 14.04-um channel between their pin edges, and their 2.16-um halos), four partitions, three channels of 2.538 (two 1.08-um halos rounded to the site grid and the M5 tracks) and an east column of 45.468; height: margins 2 x 1.08, two rows of partitions and the 11.88-um spine (44 rows)
     - 710.586 x 186.300
     - 712.746 x 188.460

The 54% is the floorplan's utilization, from which the outline is sized.
Clock tree, hold and repair buffers raise it to about 61% in the routed partition (60.8% in closure run 013).
After the two RTL changes of run 012, closure run 013 gives a partition die of 138.24 x 87.21 um and a top die of 711.612 x 188.46 um, with channels of 2.160 um.


**Pins.**
A partition has about 200 signal pins (broadcast 66, result 39, drain 73, clock, reset, offset and test 24), all on its 136-um north edge, a pitch of about 0.7 um.
The top has about 250 pins on its 188-um west edge and 83 on its east edge.

**Layers and grid.**
Partitions route on M1 to M6.
Their grid has M1 and M2 rails and M5 and M6 straps, with the supply pins on M6.
The top routes signals up to M7. Its grid adds M7 straps of 0.544 um, which cross the partitions' M6 pins, and M8 and M9 straps of 1.6 um over the whole die, joined one layer at a time, since a stack from M6 straight to M9 would land on M7 wider than its 0.64 um limit.

Clocks and timing budgets
-------------------------

``clk`` has a 1,250 ps period.
``clk_lite`` has 2,500 ps and is related to ``clk`` with a fixed phase, so paths between them are timed as synchronous paths.
In scan shift mode both clocks run at 10 ns, in phase.

Timing uses 5% OCV early and late on cells and nets, plus the long-life grade's 7% late derate on every cell, clock and data, at both corners: 1.12 late and 0.95 early on cells, 1.05 late and 0.95 early on nets.
The SRAM views are typical only and get a further 10% both ways.
Setup uncertainty is 30 ps and hold uncertainty 8 ps.
The grade also caps transitions at 90 ps on data nets and 55 ps on clock nets.
A grade script reads the installed kit's limits at build time and writes the tighter of the kit's and the grade's values into a build file that every mode's SDC reads.

Port budgets count from the mean clock arrival at the port registers.
Records have 450 ps of input delay and ``rec_tready`` 450 ps of output delay.
The bitstream has 650 ps of output delay and ``bs_tready`` 650 ps of input delay.
AXI4-Lite ports have 1,250 ps in and 1,100 ps out on ``clk_lite``.
Test and reset pins have 40% of the period.

**Insertion delay and skew.**
The core clock reaches every register within 600 ps at SS with derates, and ``clk_lite`` within 710 ps.
Skew is at most 100 ps over all registers of a clock, measured flat.

Inside a partition, the tree is built of SLVT buffers, and every clock net above the leaf buffers runs on M5 and M6.
In run 008 it reaches the registers 130 to 153 ps (mean 141 ps) after an edge at the partition's clock pin, and the partition's views record that mean for the top.
The plan's clock gates drive their registers through one or two buffers, because a gate of the kit drives too little for a group of 20 registers spread over the fence.

At the top, a trunk of SLVT repeaters (BUFx24) on M6 and M7 rises from the southwest corner to the west end of the spine and runs east along it to the east block.
Its repeaters stand evenly spaced, at most the clock wire reach of 90 um apart (below), and its nets are routed at the least width with 0.16 um spacing.
A tap buffer at each column drives the clock pins of the column's two partitions.
The top's own registers and clock gates are split by region (each column's stretch of the spine, the store channel and the east block), and each region has a root buffer for its registers and one for its clock gates at the centre of its sinks.
A column's roots hang on its tap.
The east block's roots hang on the trunk's last net, where the trunk ends, with no tap of their own, because the east block's gated registers are the latest of the top and a tap would add its delay to the insertion delay.
The store channel's roots lie 137 um from the tap of column 3, and each is fed through one BUFx12f repeater halfway.
``clk_lite`` has the same two roots at its pin.
The top's clock gates are ICGx4 SLVT cells, and the tree builder builds the trees below the roots and behind every clock gate.
It does not balance a gate's branch against free branches, so the gates hang on a tree of their own.
Where the tree builder leaves a wire above the leaves longer than 75 um, from a tree buffer or gate to a buffer or gate, that wire gets a repeater halfway before the pads are sized.
Once the trees are built, pad buffers bring every group to the mean arrival of the latest one: the registers below each clock gate, the free registers below each root, and each column's two partitions.
The record stores' clock pins are driven by a BUFx12f beside the nearest leaf buffer of the registers' tree that no clock gate feeds, fed as that leaf buffer is.
Sign-off's extraction gives a clock wire the resistance of a least-width wire with its vias, whatever a rule's width, so the tree stage prices M6 and M7 clock wire that way (14.2 and 15.0 ohm/um) before it sizes the pads.
A pad is added only while a group is more than one pad's delay early, so that no group ends later than the latest one.

**Clock wire reach.**
The grade limits every pin of both clock networks to 55 ps, from the clock pins through the trunk, taps, roots, pads and gates to the register and macro clock pins.
The edge at a clock pin is set mostly by the wire that reaches it.
A wire of length L with resistance r and capacitance c per micron, loaded by C of buffer inputs, has an Elmore delay of r c L² / 2 + r L C, and its far-end transition is about 2.2 times that.
Sign-off's extraction gives r = 14.2 ohm/um on M6 and 15.0 ohm/um on M7, and release 1.0's 68.5 ps on a 119.4 um trunk segment with 4.7 fF of buffer inputs gives c = 0.23 fF/um.
At 90 um this is 42 ps on M6 and 45 ps on M7, which leaves about 10 ps below the limit at SS.
TT and FF keep that margin, because the wire, not the driver, sets the edge.
The trunk's repeaters and the store channel's feed are therefore at most 90 um apart.
A tree buffer is weaker than a trunk repeater but the wire dominates here too (51.9 ps at 89 um behind a BUFx10 in run 016), so the trees' wires above the leaves are held to 75 um.
Shorter steps cost insertion delay: each 90 um stage takes about 43 ps at SS, against 55 ps for each 120 um stage of release 1.0, so the trunk reaches the east block about 30 ps later than a 120 um trunk would (run 016), and the east block's tap was removed to recover it.

Power and IR drop
-----------------

The static IR drop limit of 2% of the supply is shared between the levels, because their drops add: 0.5% inside a partition from its M6 pins, and 1.5% at the top from the bump sources on M9.
For the drop analysis, each partition macro is taken at 1.5 mW and each record store at 3 mW.
The sign-off command adds a macro's given power to its Liberty power and cannot replace it, so inside a partition each SRAM counts at its Liberty power plus 1.5 mW, and at the top each record store at its Liberty power plus 3 mW.
Drop grows with every load current, so these figures bound the drop at the stated powers from above.
At the top each partition counts at 11.0 mW: the 4.99 mW of its logic in its own workload, and its four SRAMs at 1.5 mW each.
The top is fed at bumps on a 50 um pitch, VDD and VSS staggered, each bump feeding the M9 straps of its net under a 16 um pad (46 VDD and 44 VSS points).
Results that rest on these figures or on the typical-only SRAM views are estimates.

Verification
------------

A Python reference model codes the same records and writes the expected output of each test case.
It includes a CABAC decoder of its own, which decodes every pass's coded slice back to the requantized syntax.
The SystemVerilog testbench reads the cases, drives both clocks and both resets, and checks every output byte, the slice order, the chosen offset, the padding and the throughput of a sustained workload.
It prints ``FIGURE slice_overrun_cycles N``, the largest amount by which a slice of that workload exceeds R + ceil(Y / BYPASS_BINS) + 40 cycles, and ``FIGURE target_gap_bytes N``, the largest target minus the bytes sent for a slice.
A slice sent over its target in that workload fails the testbench.
Project scripts measure what the sign-off command does not: flat timing across the hierarchy, insertion delay, skew, utilization, the SLVT share, channel widths, clock layers and the scan chains.
