INLET-MPRE design review
========================

Before design work, concrete cases were worked through the plan against the requirements, and each row below is a case that failed.
A second reading of the plan added the cases S1 to S6, and a reading of release 1.0 against the requirements added R14 to R21.
A reading of release 1.1 against malformed input added E1 to E5, and the review of the change that answers them, by reading the requirements and the changed specification alone, added F1 to F13.
Each row gives the failing case, its severity, the change made or the reason for none, and the test or run that covers it.
Testbench results at commit c322641 come from the sign-off command's bench in runs 002 and 005, and every testbench run named here passes again in the sign-off of closure run 013.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A two-entry slice table at the ingress holds ``rec_tready`` low after a 512-record slice followed by a short one, and the offset-0 pass idles about 365 cycles.
     - high
     - The header record travels with the slice, and each pass returns the target with its result, so the top keeps no slice table.
     - testbench run ``workload`` (a short slice after a 512-record slice): slice_overrun_cycles 0 in run 002 (commit c322641) and in closure run 013
   * - R2
     - Requantization breaks sign data hiding parity: -3 and +2 in one group scale at +6 to 1 and 1.
     - high
     - Each group is repaired after requantization by raising one magnitude, which keeps first and last positions.
     - model round trip at every offset and an external decoder check, testbench runs ``wpp`` and ``every_pass``: pass at commit c322641
   * - R3
     - WPP row starts stall at least 2 cycles on the bank read, 22 cycles over budget for a 12-row slice.
     - high
     - The restore starts after the row's last context-coded bin and reads the first-used words first. The INLET-MPRE specification gives the row start cycle model (Arithmetic coding and substreams).
     - testbench run ``workload`` with slices of 12 or more rows: slice_overrun_cycles 0 in run 002 (commit c322641) and in closure run 013
   * - R4
     - A 1,765-byte target on a row of skipped CTUs needs 222 output beats against a coding bound of 161 to 191 cycles.
     - medium
     - None in the design, since the output is 64 bits wide. The INLET-MPRE specification states the output bound (Throughput).
     - testbench run ``padded``, which checks each slice against the output bound: pass at commit c322641
   * - R5
     - target_gap_bytes compared the target with the size before padding.
     - medium
     - The figure is the target minus the bytes sent, and a slice over its target fails the testbench.
     - testbench run ``workload``: target_gap_bytes 2 in closure run 013
   * - R6
     - After a long slice and a short one, pass 7 reports slice N+1 about 700 cycles before pass 0 reports slice N.
     - high
     - Each result carries its buffer index, and the selector keeps two slots per pass and takes slices in order.
     - testbench run ``errors`` (shortest slice after a 512-record slice): pass at commit c322641
   * - R7
     - The selector picks an overflowed pass, or commits nothing when no pass fits, and ``rec_tready`` stays low.
     - high
     - Eligible means not overflowed and within the target. Otherwise the highest offset that did not overflow is sent with OVER_TARGET, and with all overflowed a failed descriptor is sent with FAILED.
     - testbench run ``errors`` with every outcome: pass at commit c322641
   * - R8
     - At slice QP 46, passes +6 and +7 would code at QP 52 and 53.
     - high
     - A pass codes at offset min(K, 51 - QP), and the descriptor gives the offset applied.
     - testbench run ``errors`` on the ``qp_high`` case: pass at commit c322641
   * - R9
     - Ports accepted a transfer on the first edge after a reset pin fell.
     - high
     - Every ready and valid output is gated by its domain's registered reset, which is also the logic's reset (see S4).
     - testbench runs ``reset_core``, ``reset_lite`` and ``reset_both``: pass at commit c322641
   * - R10
     - Two bitstream buffers stacked need 84 um in a 75-um partition, and the two record stores stacked leave 4 um in the die.
     - medium
     - Placed side by side without turning them (see S3), with halos in the derived heights.
     - floorplan check of both placed levels in run 004 and both routed levels in run 013: pass; both levels routed with no router violation in run 013, so every pin of the macros and the partitions was reached
   * - R11
     - The commit budget added to 19 cycles from the farthest column.
     - medium
     - The descriptor goes first, and each pass holds its first word ready, so both meet 16 cycles.
     - assertions in the top RTL, active in every testbench run on the RTL and on the partition's netlists: descriptor after 10 cycles and first word after 16, pass in run 006 and in run 013 (bench and gatesim at both levels)
   * - R12
     - The 600 ps insertion delay did not close with a 400 plus 200 ps split.
     - medium
     - The trunk uses a double-width rule and clock gates are the leaf stage. The split is 360 ps for the trunk and 240 ps for the partition.
     - run 015, flat at SS with derates: 592.1 ps insertion delay and 47.9 ps skew over 46,490 registers, after the trunk was priced at sign-off's extracted wire resistance and given a rule from the width table (633.5 and 112.2 ps in run 013); met
   * - R13
     - The cell ceiling read as 54,000 at synthesis.
     - low
     - The limits set ``cells`` to 54,000 and 24,000, so synthesis may reach 81,000 and 36,000.
     - synthesis in run 013: 27,713 and 11,523 cells; the sign-off size check passes at both levels
   * - S1
     - Chroma levels scaled by the luma step: at QP 34 and offset +7 the decoded chroma keeps about 63% of its amplitude, because the chroma QP mapping is flat from 30 to 43.
     - medium
     - The header carries the Cb and Cr QP offsets, and chroma levels are scaled by the difference of the mapped chroma QPs.
     - model test of the chroma step (QP 34, offset +7: level 20 gives 14), round trip, and testbench runs on cases with chroma offsets: pass at commit c322641
   * - S2
     - cbf_cb is coded before the luma levels, so a pass would need to look past 64 groups, more than its FIFO holds, to know it.
     - high
     - Each coded block flag and each transform block's last position come from the front end as a mask over all eight offsets.
     - model test of an intra 32x32 unit whose one Cb level vanishes at +7, decided before its luma levels; testbench runs on every case: pass at commit c322641
   * - S3
     - Turning SRAMs by 90 degrees puts their gates across the process's fixed gate direction, which an abstract view hides.
     - high
     - Macros are placed only at R0, R180, MX or MY. The bitstream buffers and the record stores lie side by side, unturned.
     - floorplan check script, which refuses any other orientation, and run 004, which places every macro at R0, MX or MY. The check's committed bad copy unmirrors a partition, and no run records it refusing a turned macro.
   * - S4
     - An asynchronous reset assertion reaches synchronous logic and the neighbours' samplers untimed.
     - high
     - Both reset edges are synchronized, and one registered signal resets the logic and gates the ports. The minimum reset lengths include the latency.
     - testbench reset runs at commit c322641 and the reset tree of run 003
   * - S5
     - A pass that finishes slice N+1 before slice N is drained overwrites N's preloaded first word.
     - high
     - A pass preloads only its oldest undrained slice, and only into a free register, and reloads after each drain or release.
     - testbench run ``every_pass_stalls`` (finished slices waiting behind long output bursts) at commit c322641. The buffer unit has no test of its own, and two mutants of ``preload_valid`` survive the top's draw in run 013.
   * - S6
     - A WPP snapshot that starts before the row's restore ends saves stale contexts into unrestored words.
     - high
     - At the sync point only words already restored are marked pending.
     - testbench run ``wpp`` with skipped CTUs at row starts: pass at commit c322641
   * - R14
     - The clock path above the register pins missed the grade's 55 ps: each far root hung on a column tap 93 to 137 um away behind a BUFx6f pad, and the trunk's repeaters stood 120 um apart, so ``clock_root_west/A`` saw 78.3 ps at SS and ``clock_trunk_5/A`` 68.5 ps at FF in release 1.0.
     - high
     - A clock wire reach of 90 um, derived from the limit with sign-off's extracted wire, sets the trunk's repeater spacing and the store channel's feed. The east block's roots hang on the trunk's last net, tree wires above the leaves over 75 um get a repeater, and the trunk is routed at least width with 0.16 um spacing.
     - ``clock-transition`` at SS, TT and FF over both levels: 9 pins over at each corner on release 1.0's layouts (run 016), none in runs 017 and 018 (worst 49.8 ps at SS)
   * - R15
     - The sign-off command's electrical check held clock-network pins to the 90 ps data limit, so release 1.0's 78.3 ps passed it.
     - medium
     - ``clock-transition`` holds every clock pin of both levels to the grade's clock limit, read from the grade script's output. The command's fault is listed in ``signoff/pending``.
     - ``clock-transition-fails`` (a trunk repeater weakened to BUFx2, 135.4 ps), and the check's failure on release 1.0's layouts in run 016
   * - R16
     - Both scan legs crossed the die, and their functional setup was left out by false paths, the one to ``scan_out`` without a proof. Without the exceptions, release 1.0's placement missed by 670.8 ps from ``scan_in`` and 534.2 ps to ``scan_out``.
     - medium
     - The top's own flops follow the partitions from west to east and end beside ``scan_out``. The partitions keep the RTL's series, so the input leg still crosses the die. Both exceptions are removed and both legs are timed at 40% of the period.
     - sign-off slack of runs 017 and 018 (the input leg from ``scan_in[6]`` to ``u_pass0`` at +57.3 ps at SS), the scan shift simulation of both levels, the floorplan check's chain order rule and its bad copy
   * - R17
     - Four mutants survived release 1.0's draws without a test or a proof: ``mpre_residual.sv`` lines 594 and 601 and ``mpre_bs_buffers.sv`` lines 336 and 342.
     - medium
     - By reasoning none of the four changes an output, so no test can kill them. Each is checked against the RTL for 20 cycles: the residual mutants by asserting the mutated expression equal to the RTL's from a start of zeros, the buffer mutants by two-copy miters from reset under the encoder's chunk rules. These are bounded checks, not full proofs.
     - ``make mutant-proofs`` (in ``make test``) and ``make mutant-miters``, each with a ``-fails`` twin that a mutation of the same line fails; both passed at the release commit's files in run 018 (594 and 601 in 49 s and 51 s, 342 and 336 in 190 s and 234 s)
   * - R18
     - From a random start with both reset pins high, the top's handover and commit-budget assertions fired at the first clock edge, before any reset, so ``reset_both`` could not start from a random state.
     - low
     - The three assertions also wait until the core reset pin has first been low. Only assertions changed: with release 1.0's constraints the synthesized top netlist is byte-identical before and after.
     - testbench run ``reset_both`` from a random start in the sign-off bench of runs 017 and 018, and seeds 2, 3, 7 and 1234567 by hand
   * - R19
     - The ``drain_overlap`` case caught the mutant of ``mpre_packer.sv`` line 52 by 6 cycles (1,174 against a bound of 1,168).
     - low
     - Pass 7 drains a 222-beat slice instead of a 62-beat one, so the mutant misses the bound by 166 cycles.
     - testbench run ``errors`` (1,334 cycles with the mutant, 1,103 on the RTL) and the mutants check of runs 017 and 018
   * - R20
     - ``flat-timing`` ended with exit 0 whatever the slack, so a negative flat slack would have passed, and the sign-off summary showed the last mode and corner as if it were the worst.
     - medium
     - ``flat-timing`` fails on any negative setup or hold slack in any mode and corner, after writing every figure, and ends with the worst of each and where it lies.
     - ``flat-timing-fails`` with a clk period 100 ps short (730 failing setup endpoints, worst -82.5 ps) and without ``u_pass3``, in runs 017 and 018
   * - R21
     - Tool message codes stood in the Makefile, the loop that holds clock cells was written out twice, and the clock-layer reroute named M6 and M7 itself.
     - low
     - The codes are named in the tools' make include, both repairs source one proc, and the reroute reads the grade's clock layers.
     - the top's routed layout of runs 017 and 018, whose clock-layer check passes with the reroute reading the grade's layers
   * - E1
     - Release 1.1 gave a pass's parser error to whichever slice closed next. A good slice followed at once by a slice whose record 1 has type 0 was blamed for its follower, because the follower's record is parsed before the good slice's last bin reaches the packer.
     - high
     - The verdict is formed at the top's ingress, which sees each slice's end at ``rec_tlast``, and travels in slice order through a queue to the selector. No faulty record reaches a pass.
     - testbench case E1 fails on release 1.1 and passes with the ECO (runs 019 and 020)
   * - E2
     - A slice of more than 512 records was cut at 512 and sent as coded data with status 0, and only RECORD_ERROR showed the cut.
     - high
     - More than 512 records is a fault, so the slice leaves as a rejected descriptor.
     - testbench case E2 (513 and 600 records), runs 019 and 020
   * - E3
     - A slice that lost its end of slice was never closed in the passes. The next slice's bytes followed it in the same buffer, every later result carried the previous slice's target, and the last descriptor waited for another slice, until a core reset.
     - high
     - The ingress closes every faulty slice with an end-of-slice record of its own and drops the rest to ``rec_tlast``, so every stored slice is whole and the unchanged passes keep every boundary. The passes needed no ECO.
     - testbench case E3 (a 600-record slice and a slice without its end, each followed by two good slices), runs 019 and 020
   * - E4
     - A slice whose first record was not a header wrote over the good slice before it while that slice waited to be drained, and reported a second result for its buffer.
     - high
     - A first record that is not a header is a fault. The ingress stores a header of zero fields in its place, so each pass opens the slice in a free buffer.
     - testbench case E4 (a good slice held by ``bs_tready``, then a slice without a header), runs 019 and 020
   * - E5
     - The ECO's [frozen] table kept placement and the clock tree outright, while the change needs new flip-flops and replaces the cones of changed registers.
     - low
     - Ports, pins, pin order and outline are kept outright. Placement and the clock tree are kept with each removed cell and each new sink listed under ``except``, and skew, insertion delay and chain lengths are measured again.
     - the frozen check of the ECO's sign-off, run 020
   * - F1
     - A slice cut at record 1 with 598 dropped records behind it sent its verdict at ``rec_tlast``, so the rejected descriptor left about 540 cycles after the last result, against a commit budget of 16.
     - high
     - A rejection is sent with the closing word. Only a good verdict waits for ``rec_tlast``.
     - the RTL's commit-budget assertions in every testbench run, and the rejected cases with long dropped tails
   * - F2
     - The closing word can leave a transform block without the group that holds its last position, and the specification gave no outcome for it.
     - medium
     - No change to the design. An unchanged pass codes a missing group as all zero and drops a late group, so it still ends the block and closes the slice. The specification now says so.
     - testbench cases cut right after a transform block record and after a middle group
   * - F3
     - An end of slice whose element also marks a row end would code end_of_subset_one_bit after the slice closes, which writes into the next slice's buffer.
     - medium
     - Such an element is a fault. Bit 2 with the end of slice stays legal, because the front end sends it on a slice that ends on the second CTU of a row.
     - testbench case of that fault
   * - F4
     - A slice of 512 sparse records (one element each) needs 960 cycles of broadcast against a coding bound of 551.
     - medium
     - No change to the design, which predates the ECO. A pass takes each record in at least 2 cycles, so the specification bounds the interval by the larger of the coding bound and the sum, over the slice's records, of the larger of 2 and the record's steps at offset 0, plus 40 cycles.
     - none: the sustained workloads hold more than 2 steps a record
   * - F5
     - The verdict's latency from the west column to the queue was not given, so "the verdict always arrives first" could not be checked.
     - low
     - The specification gives 2 cycles from the last store word to the queue against at least 19 to the slice's last result.
     - the assertion at every commit that its verdict is queued, in every testbench run of run 020
   * - F6
     - The high half of the last store word of a slice that ends in a low half was left unspecified.
     - low
     - Replay sends only the low half of such a word, and the specification now says so.
     - every testbench run with a slice of an odd record count
   * - F7
     - Read literally, an end of slice followed by padding slots was a fault.
     - low
     - The rule names elements of nonzero identifier.
     - every good slice of the testbench
   * - F8
     - The cycle in which RECORD_ERROR is set and the rejected beat's ``bs_tkeep`` were not given.
     - low
     - RECORD_ERROR is set when the ingress finds the fault, and the beat has ``bs_tkeep`` all ones.
     - register checks of the malformed-slice testbench runs
   * - F9
     - Whether a pass's own error flag can still decide a verdict was not stated.
     - low
     - It only sets RECORD_ERROR, and it stays clear, because no faulty record reaches a pass.
     - case E1, where the good slice leaves unchanged
   * - F10
     - The interface named three of the faults only.
     - low
     - The interface now refers to the whole list of faults.
     - none needed
   * - F11
     - The verdict queue's depth count left out the broadcast spine and slices that lie partly in a record FIFO.
     - low
     - Recounted with both: at most 52 of 64.
     - the RTL's queue assertion in every testbench run
   * - F12
     - What follows a core reset in the middle of a slice was not written down: the rest of that slice arrives without its header.
     - low
     - The rest leaves as a rejected slice, and the specification and the interface say so.
     - testbench reset runs in the middle of a slice
   * - F13
     - "Judges each record in the cycle in which it writes it" did not match the store write, which takes two records.
     - low
     - Reworded: the ingress judges each record when it takes it from its skid buffer.
     - none needed
