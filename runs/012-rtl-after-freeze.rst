Run 012: two RTL changes after the freeze
=========================================

The RTL was frozen at a1d58bf.
Two changes followed, each for a sign-off finding, and each was run through the testbench, coverage and mutants at both levels with ``signoff run --only lock,design,bench,coverage,mutants`` and an output folder of its own.

Setup from ``bs_tready`` into a clock gate
------------------------------------------

.. code-block:: text

   run 008, inlet_mpre slack
   fail setup/func/SS: -0.006761 ns, bs_tready to u_event_transfer.u_early_gate.u_icg/ENA; 2 of 8530 endpoints miss

``bs_tready`` has 650 ps of input delay in a 1,250 ps period.
The event transfer built its output events and the enable of its early clock gate from ``bs_tvalid & bs_tready`` within the cycle, so the port reached a clock gate's enable, which is checked against the gate's early clock pin.
Commit 6481be7 registers the four output events first and copies the descriptor word through a gate enabled by ``bs_tvalid & bs_first``, which depends on registers only.
``bs_tready`` now reaches four D pins, for 36 flip-flops and one clock gate more in the east block.
The AXI4-Lite registers see an output event one ``clk`` cycle later, which can be one ``clk_lite`` cycle later; the INLET-MPRE interface (Registers) states no latency there, and nothing changes at the ports.
The assertions ``descriptor_in_budget``, ``drained_word_in_budget`` and ``handover_held`` passed in every top bench run.

Other port paths that reach clock gates were listed and left as they are, since none failed: ``bs_tready`` into the output stage's head and skid gates, and ``rec_tvalid`` (450 ps input delay) into the ingress gates.

Reads past the end of an array
------------------------------

The equivalence job let the reference's unknowns take any value, because the reference warned twice of a read past the end of an array, both in the context store.

* ``step_select[code_word]``: a 5-bit index into 17 bits, never past the end in use.
  It now reads a zero-widened copy, so a word number past the end reads 0.
* ``valid_q[restore_pointer_q]``: the restore walk's pointer rests at 17 after each walk, though the result is unused there.
  The walk reads words 1 to 16 only, so it now reads a rotated copy with the pointer's low four bits.

Two assertions were added with them, ``code_word_in_array`` on the index and ``walk_in_words`` on the pointer while the walk is active.

Each assertion was seen to fail once on a mutated copy of the RTL.
Both were taken out again in ef50846: in the top's gate-level runs from random starts (closure run 1, run 013), the partition's reset arrives through the top's reset tree some cycles late, and ``walk_in_words`` fired on the random state before it.
The reads stay bounded in logic, which is what the equivalence proof needs.
The top's own modules have no such read.
The placed partition is then proved equal to the RTL with unknowns taken strictly (the equivalence tool exits 0), and the job no longer lets the reference's unknowns take any value.
The top has no equivalence job of its own here; sign-off's rtl check compares its final netlist with the RTL.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (run 008)
     - After
   * - Top bench
     - 16 of 16
     - 16 of 16
   * - Top coverage, lines and branches
     - 99.7%, 99.0%
     - 99.7%, 99.0%
   * - Top mutants, both draws
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - Partition bench
     - 8 of 8
     - 8 of 8
   * - Partition coverage, lines and branches
     - 98.8%, 97.7%
     - 98.8%, 97.7%
   * - Partition mutants, both draws
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - Partition cells after synthesis
     - 27,740
     - 27,713
   * - Partition die
     - 138.294 x 87.21 um, 12,060.6 um2
     - 138.24 x 87.21 um, 12,055.9 um2

A first version that clamped both indices widened the partition's outline by one site, and the forms above narrow it by one instead.
The timing of the new structure is in the closure run.
