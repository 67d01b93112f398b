diff --git a/design.json b/design.json
index 538a181..1fbc2f4 100644
--- a/design.json
+++ b/design.json
@@ -33,6 +33,7 @@
     "rtl/mpre_reset_tree.sv",
     "rtl/mpre_result_stage.sv",
     "rtl/mpre_return_stage.sv",
+    "rtl/mpre_verdict_queue.sv",
     "rtl/mpre_selector.sv",
     "rtl/mpre_sram_256x256.sv",
     "rtl/inlet_mpre.sv"
diff --git a/rtl/inlet_mpre.sv b/rtl/inlet_mpre.sv
index fbcfd66..3d84fda 100644
--- a/rtl/inlet_mpre.sv
+++ b/rtl/inlet_mpre.sv
@@ -114,6 +114,10 @@ module inlet_mpre
   logic [1:0]       store_release;
   logic             slice_in;
   logic             ingress_error;
+  logic             verdict_valid;
+  logic             verdict_rejected;
+  logic             head_rejected;
+  logic             verdict_pop;
 
   mpre_ingress u_ingress (
     .clk(clk),
@@ -134,6 +138,10 @@ module inlet_mpre
     .closed(store_closed),
     .last_half(store_last_half),
     .release_store(store_release),
+    .verdict_valid(verdict_valid),
+    .verdict_rejected(verdict_rejected),
+    .commit_done(verdict_pop),
+    .head_rejected(head_rejected),
     .slice_in(slice_in),
     .record_error(ingress_error)
   );
@@ -407,6 +415,7 @@ module inlet_mpre
     .target_valid(res_valid[0]),
     .target_buffer(pass0_result.buffer),
     .target(pass0_result.target),
+    .rejected(head_rejected),
     .slice_ready(slice_ready),
     .commit(commit),
     .cmd_valid(cmd_valid),
@@ -420,7 +429,8 @@ module inlet_mpre
     .info_entries(info_entries),
     .info_size(info_size),
     .info_target(info_target),
-    .info_error(info_error)
+    .info_error(info_error),
+    .verdict_pop(verdict_pop)
   );
 
   // Send drain commands west
@@ -789,6 +799,31 @@ module inlet_mpre
   assert property (descriptor_in_budget);
   assert property (drained_word_in_budget);
 
+  // Count the queued verdicts, and check that the queue never takes one while full
+  logic [6:0] verdicts_waiting;
+
+  always_ff @(posedge clk) begin
+    if (!east_reset_n) begin
+      verdicts_waiting <= '0;
+    end else begin
+      verdicts_waiting <= verdicts_waiting + 7'(verdict_valid) - 7'(commit);
+    end
+  end
+
+  property verdict_queue_room;
+    @(posedge clk) disable iff (!rst_n || !east_reset_n || !core_reset_seen)
+    verdict_valid & ~commit |-> verdicts_waiting < 7'd64;
+  endproperty
+
+  // Check that every commit finds its slice's verdict queued
+  property verdict_before_commit;
+    @(posedge clk) disable iff (!rst_n || !east_reset_n || !core_reset_seen)
+    commit |-> verdicts_waiting != 7'd0;
+  endproperty
+
+  assert property (verdict_queue_room);
+  assert property (verdict_before_commit);
+
   // Place the partitions, scan chains in series from pass 0
   assign scan_chain[0] = scan_in;
 
diff --git a/rtl/mpre_ingress.sv b/rtl/mpre_ingress.sv
index 24ab1db..c090d66 100644
--- a/rtl/mpre_ingress.sv
+++ b/rtl/mpre_ingress.sv
@@ -1,6 +1,8 @@
 // Record ingress
 
-module mpre_ingress (
+module mpre_ingress
+  import mpre_pkg::*;
+(
   input  logic             clk,
   input  logic             rst_n,
   input  logic             port_rst_n,
@@ -28,6 +30,13 @@ module mpre_ingress (
   output logic [1:0]       last_half,
   input  logic [1:0]       release_store,
 
+  // Verdict on each slice, in slice order, and the oldest one for the selector,
+  // taken off the queue by the selector's registered commit
+  output logic             verdict_valid,
+  output logic             verdict_rejected,
+  input  logic             commit_done,
+  output logic             head_rejected,
+
   // Events
   output logic             slice_in,
   output logic             record_error
@@ -62,19 +71,11 @@ module mpre_ingress (
     end
   end
 
-  // Hold off a new slice while CTRL.ENABLE is clear
-  logic enable;
-
+  // Hold off a new slice while CTRL.ENABLE is clear. The register is read
+  // directly, because it keeps its value through a core reset and the first
+  // ready out of reset must follow it.
   assign in_slice_next = accept ? ~rec_tlast : in_slice;
 
-  always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      enable <= 1'b1;
-    end else begin
-      enable <= ctrl_enable;
-    end
-  end
-
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       ready <= 1'b0;
@@ -82,7 +83,7 @@ module mpre_ingress (
       skid_valid <= 1'b0;
       in_slice <= 1'b0;
     end else begin
-      ready <= ~skid_valid_next & (in_slice_next | enable);
+      ready <= ~skid_valid_next & (in_slice_next | ctrl_enable);
       skid_valid <= skid_valid_next;
       in_slice <= in_slice_next;
       if (main_free) begin
@@ -118,36 +119,178 @@ module mpre_ingress (
     skid_last <= rec_tlast;
   end
 
-  // Pack records into store words, record 2w in the low half
+  // Judge each record against the slice rules
   logic         store;
   logic [9:0]   index;
   logic [127:0] even_record;
   logic         first;
   logic         keep;
+  logic         dropping;
+  logic         after_wide;
+
+  logic [3:0]   record_type;
+  logic         is_header;
+  logic         is_syntax;
+  logic         is_wide;
+  logic         is_tail;
+  logic         is_known;
+  logic [3:0]   slot_used;
+  logic [3:0]   slot_end;
+  logic [3:0]   slot_over;
+  logic [3:0]   slot_end_row;
+  logic         has_end;
+  logic         end_early;
+  logic         bad_syntax;
+  logic         cut;
+
+  assign record_type = main_record[127:124];
+  assign is_header = record_type == REC_HEADER;
+  assign is_syntax = record_type == REC_SYNTAX;
+  assign is_wide = record_type == REC_GROUP_WIDE;
+  assign is_tail = record_type == REC_GROUP_TAIL;
+  assign is_known = (record_type != 4'd0) && (record_type <= REC_GROUP_TAIL);
+
+  for (genvar j = 0; j < 4; j++) begin : g_slot
+    assign slot_used[j] = main_record[30 * j + 25 +: 5] != EL_NONE;
+    assign slot_end[j] = (main_record[30 * j + 25 +: 5] == EL_CTU_END) && main_record[30 * j + 6];
+    assign slot_end_row[j] = slot_end[j] && main_record[30 * j + 7];
+    assign slot_over[j] = main_record[30 * j + 25 +: 5] > EL_CBF_CR;
+  end
+
+  assign has_end = |slot_end;
+  assign end_early = (slot_end[0] && (slot_used[3:1] != 3'd0)) || (slot_end[1] && (slot_used[3:2] != 2'd0))
+                     || (slot_end[2] && slot_used[3]);
+  // A row end on the end of slice would code a terminate bin after the slice closes
+  assign bad_syntax = is_syntax && ((slot_over != 4'd0) || end_early || (slot_end_row != 4'd0) || (has_end && !main_last));
 
+  // Cut the slice at its first fault
+  always_comb begin
+    cut = 1'b0;
+    if (first && !is_header) begin
+      cut = 1'b1;
+    end else if (!first && is_header) begin
+      cut = 1'b1;
+    end else if (!is_known || bad_syntax) begin
+      cut = 1'b1;
+    end else if (is_tail != after_wide) begin
+      cut = 1'b1;
+    end else if (main_last && !(is_syntax && has_end)) begin
+      cut = 1'b1;
+    end else if (!main_last && (index == 10'(RECORDS_MAX - 1))) begin
+      cut = 1'b1;
+    end
+    cut = cut && !dropping;
+  end
+
+  // Close a cut slice with an end of slice in the high half of its word. Only the
+  // fields that the passes decode are rewritten, to keep the store's data path
+  // short: the type, the first element's identifier and value bits 0 to 2, and the
+  // other identifiers, which leave the other three slots as padding.
+  logic [127:0] closing_record;
+
+  always_comb begin
+    closing_record = main_record;
+    closing_record[127:124] = REC_SYNTAX;
+    closing_record[29:25] = EL_CTU_END;
+    closing_record[8:6] = 3'b001;
+    for (int j = 1; j < 4; j++) begin
+      closing_record[30 * j + 25 +: 5] = EL_NONE;
+    end
+  end
+
+  // Retype the low half where its record cannot stand before the end of slice:
+  // record 0 becomes a header, a record after a wide group of the previous word
+  // becomes its tail, and the faulty record or a wide group becomes a group
+  logic       cut_low;
+  logic [3:0] cut_low_type;
+
+  always_comb begin
+    cut_low = 1'b1;
+    if (first) begin
+      cut_low_type = REC_HEADER;
+    end else if (after_wide && !index[0]) begin
+      cut_low_type = REC_GROUP_TAIL;
+    end else if (after_wide || !index[0]) begin
+      cut_low_type = REC_GROUP;
+    end else begin
+      cut_low = 1'b0;
+      cut_low_type = REC_GROUP;
+    end
+  end
+
+  // Clear value bits 1 and 2 of end of CTU elements in slices without WPP, after
+  // the slice rules have judged them
+  logic         wpp;
+  logic [127:0] main_stored;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      wpp <= 1'b0;
+    end else if (consume && first) begin
+      wpp <= main_record[98];
+    end
+  end
+
+  always_comb begin
+    main_stored = main_record;
+    for (int j = 0; j < 4; j++) begin
+      if (is_syntax && !wpp && (main_record[30 * j + 25 +: 5] == EL_CTU_END)) begin
+        main_stored[30 * j + 7 +: 2] = 2'b00;
+      end
+    end
+  end
+
+  // Pack records into store words, record 2w in the low half
   assign first = (index == 10'd0);
   assign keep = (index < 10'(RECORDS_MAX));
   assign consume = main_valid & (~first | ~filled[store]);
 
-  assign write_valid = consume & keep & (index[0] | main_last);
+  assign write_valid = consume & ~dropping & keep & (index[0] | main_last | cut);
   assign write_store = store;
   assign write_address = index[8:1];
-  assign write_data = {main_record, index[0] ? even_record : main_record};
+
+  always_comb begin
+    write_data[255:128] = cut ? closing_record : main_stored;
+    write_data[127:0] = index[0] ? even_record : main_stored;
+    if (cut && cut_low) begin
+      write_data[127:124] = cut_low_type;
+    end
+  end
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       store <= 1'b0;
       index <= '0;
+      dropping <= 1'b0;
+      after_wide <= 1'b0;
     end else if (consume) begin
       if (main_last) begin
         store <= ~store;
         index <= '0;
-      end else if (keep) begin
-        index <= index + 10'd1;
+        dropping <= 1'b0;
+        after_wide <= 1'b0;
+      end else begin
+        if (keep) begin
+          index <= index + 10'd1;
+        end
+        dropping <= dropping | cut;
+        after_wide <= is_wide & ~cut & ~dropping;
       end
     end
   end
 
+  // Send a rejection with the closing word, so that the commit never waits for
+  // the dropped records, and a good verdict at rec_tlast
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      verdict_valid <= 1'b0;
+      verdict_rejected <= 1'b0;
+    end else begin
+      verdict_valid <= consume & (cut | (main_last & ~dropping));
+      verdict_rejected <= cut;
+    end
+  end
+
   logic even_clk;
 
   mpre_clock_gate u_even_gate (
@@ -158,7 +301,7 @@ module mpre_ingress (
   );
 
   always_ff @(posedge even_clk) begin
-    even_record <= main_record;
+    even_record <= main_stored;
   end
 
   // Track what each store holds
@@ -182,14 +325,25 @@ module mpre_ingress (
             words[s] <= words[s] + 9'd1;
           end
           closed[s] <= main_last;
-          last_half[s] <= main_last & keep & ~index[0];
+          last_half[s] <= main_last & keep & ~index[0] & ~dropping & ~cut;
         end
       end
     end
   end
 
-  // Count slices at the port, and flag the records past the limit
+  // Queue the verdicts until their slices commit
+  mpre_verdict_queue u_verdicts (
+    .clk(clk),
+    .rst_n(rst_n),
+    .push(verdict_valid),
+    .push_rejected(verdict_rejected),
+    .head_valid(),
+    .head_rejected(head_rejected),
+    .pop(commit_done)
+  );
+
+  // Count slices at the port, and flag each rejected slice
   assign slice_in = accept & rec_tlast;
-  assign record_error = consume & ~keep;
+  assign record_error = verdict_valid & verdict_rejected;
 
 endmodule
diff --git a/rtl/mpre_output_control.sv b/rtl/mpre_output_control.sv
index 08588d7..822c1c2 100644
--- a/rtl/mpre_output_control.sv
+++ b/rtl/mpre_output_control.sv
@@ -40,7 +40,6 @@ module mpre_output_control (
   localparam int FIFO_DEPTH = 11;
 
   localparam logic [1:0] STATUS_WITHIN = 2'd0;
-  localparam logic [1:0] STATUS_FAILED = 2'd2;
 
   localparam logic [1:0] PHASE_IDLE = 2'd0;
   localparam logic [1:0] PHASE_ENTRY = 2'd1;
@@ -274,7 +273,7 @@ module mpre_output_control (
             entry_lanes <= info_entries[1:0];
             pad_left <= zero_words;
             zeros <= 2'd0;
-            if (info_status == STATUS_FAILED) begin
+            if (info_status[1]) begin
               phase <= PHASE_IDLE;
             end else if (info_entries != 4'd0) begin
               phase <= PHASE_ENTRY;
@@ -329,7 +328,7 @@ module mpre_output_control (
       PHASE_IDLE: begin
         chunk_bytes <= {32'd0, descriptor};
         chunk_length <= 4'd8;
-        chunk_end <= (info_status == STATUS_FAILED);
+        chunk_end <= info_status[1];
       end
       PHASE_ENTRY: begin
         chunk_bytes <= {32'd0, entry_word};
diff --git a/rtl/mpre_selector.sv b/rtl/mpre_selector.sv
index 41a3dc2..fa2e5d0 100644
--- a/rtl/mpre_selector.sv
+++ b/rtl/mpre_selector.sv
@@ -20,6 +20,9 @@ module mpre_selector (
   input  logic             target_buffer,
   input  logic [15:0]      target,
 
+  // Verdict of the oldest slice from the verdict queue
+  input  logic             rejected,
+
   // Output path ready for a slice
   input  logic             slice_ready,
 
@@ -38,12 +41,16 @@ module mpre_selector (
   output logic [3:0]       info_entries,
   output logic [11:0]      info_size,
   output logic [15:0]      info_target,
-  output logic             info_error
+  output logic             info_error,
+
+  // Commit, a second cycle later, to take the verdict off the queue across the die
+  output logic             verdict_pop
 );
 
   localparam logic [1:0] STATUS_WITHIN = 2'd0;
   localparam logic [1:0] STATUS_OVER = 2'd1;
   localparam logic [1:0] STATUS_FAILED = 2'd2;
+  localparam logic [1:0] STATUS_REJECTED = 2'd3;
 
   // Hold one slot per pass and buffer
   logic [7:0][1:0]       slot_valid;
@@ -119,12 +126,23 @@ module mpre_selector (
   assign any_eligible = |head_eligible;
   assign any_fit = ~&head_overflow;
   assign chosen = any_eligible ? lowest_eligible : highest_fit;
-  assign status = any_eligible ? STATUS_WITHIN : (any_fit ? STATUS_OVER : STATUS_FAILED);
+  always_comb begin
+    if (rejected) begin
+      status = STATUS_REJECTED;
+    end else if (any_eligible) begin
+      status = STATUS_WITHIN;
+    end else if (any_fit) begin
+      status = STATUS_OVER;
+    end else begin
+      status = STATUS_FAILED;
+    end
+  end
 
-  // Commit once every pass has reported the oldest slice
+  // Commit once every pass has reported the oldest slice, and release every buffer of a rejected one.
+  // The verdict is queued long before the slice's last result, so the commit does not wait for it.
   assign commit = (&head_valid) & slice_ready;
   assign cmd_valid = commit;
-  assign first_pull = commit & any_fit;
+  assign first_pull = commit & any_fit & ~rejected;
   assign cmd_buffer = head_buffer;
 
   always_comb begin
@@ -202,8 +220,10 @@ module mpre_selector (
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       info_load <= 1'b0;
+      verdict_pop <= 1'b0;
     end else begin
       info_load <= commit;
+      verdict_pop <= info_load;
     end
   end
 
@@ -218,9 +238,9 @@ module mpre_selector (
 
   always_ff @(posedge info_clk) begin
     info_status <= status;
-    info_target <= target_slot[head_buffer[0]];
+    info_target <= rejected ? 16'd0 : target_slot[head_buffer[0]];
     info_error <= |head_error;
-    if (any_fit) begin
+    if (any_fit && !rejected) begin
       info_pass <= chosen;
       info_offset <= head_offset[chosen];
       info_entries <= head_entries[chosen];
diff --git a/rtl/mpre_verdict_queue.sv b/rtl/mpre_verdict_queue.sv
new file mode 100644
index 0000000..b142bb2
--- /dev/null
+++ b/rtl/mpre_verdict_queue.sv
@@ -0,0 +1,69 @@
+// Slice verdict queue
+
+module mpre_verdict_queue #(
+  parameter int DEPTH = 64
+) (
+  input  logic clk,
+  input  logic rst_n,
+
+  input  logic push,
+  input  logic push_rejected,
+
+  output logic head_valid,
+  output logic head_rejected,
+  input  logic pop
+);
+
+  localparam int INDEX_BITS = $clog2(DEPTH);
+
+  logic [DEPTH-1:0]    rejected;
+  logic [INDEX_BITS:0] write_pointer;
+  logic [INDEX_BITS:0] read_pointer;
+
+  logic [INDEX_BITS:0] next_read_pointer;
+  logic                pop_taken;
+
+  // Register the pop as it arrives from across the die, ahead of the entry select
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      pop_taken <= 1'b0;
+    end else begin
+      pop_taken <= pop;
+    end
+  end
+
+  assign head_valid = write_pointer != read_pointer;
+  assign next_read_pointer = read_pointer + (INDEX_BITS + 1)'(pop_taken && head_valid);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      write_pointer <= '0;
+      read_pointer <= '0;
+    end else begin
+      if (push) begin
+        write_pointer <= write_pointer + 1'b1;
+      end
+      read_pointer <= next_read_pointer;
+    end
+  end
+
+  // Hold the head entry in a register, so that the commit reads a flop and not the
+  // entry select; a verdict pushed into an empty queue passes straight in
+  always_ff @(posedge clk) begin
+    if (push && (write_pointer[INDEX_BITS-1:0] == next_read_pointer[INDEX_BITS-1:0])) begin
+      head_rejected <= push_rejected;
+    end else begin
+      head_rejected <= rejected[next_read_pointer[INDEX_BITS-1:0]];
+    end
+  end
+
+  // Keep entries without a clock gate, so that the queue adds no clock cell
+  always_ff @(posedge clk) begin
+    for (int i = 0; i < DEPTH; i++) begin
+      if (push && (write_pointer[INDEX_BITS-1:0] == INDEX_BITS'(i))) begin
+        rejected[i] <= push_rejected;
+      end
+    end
+  end
+
+endmodule
