// Context store

module mpre_ctx_store
  import mpre_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Steps from the binarizer
  input  logic        step_valid,
  input  step_t       step,
  output logic        step_ready,

  // Step and its context to the encoder
  output logic        code_valid,
  output logic [1:0]  code_kind,
  output logic [2:0]  code_bypass_count,
  output logic [3:0]  code_bypass,
  output logic        code_bin_valid,
  output logic        code_bin_term,
  output logic        code_bin_value,
  output logic        code_end_of_slice,
  output logic [6:0]  code_context,
  output logic [15:0] slice_target,
  output logic [2:0]  slice_offset,
  input  logic        code_advance,
  input  logic [6:0]  code_context_next
);

  localparam int WORD_BITS = CTX_PER_WORD * 7;

  logic [WORD_BITS-1:0]  word_value [BANK_WORDS];
  logic [BANK_WORDS-1:0] word_clock;
  logic [BANK_WORDS-1:0] word_write;
  logic [BANK_WORDS-1:0] word_load;
  logic [WORD_BITS-1:0]  load_bus;

  logic [4:0]            word_of [256];
  logic [3:0]            place_of [256];
  logic                  step_regular;
  logic [BANK_WORDS-1:0] step_select;
  logic [4:0]            step_word;
  logic [3:0]            step_place;
  logic                  step_stale;
  logic                  step_accept;
  logic                  slice_load;
  logic                  sync_wait;
  logic                  code_take;
  logic                  code_free;
  logic                  hold_input;
  logic [WORD_BITS-1:0]  read_word;
  logic [6:0]            read_context;
  logic                  same_word;
  logic                  forward;
  logic [WORD_BITS-1:0]  read_word_forwarded;

  logic                  code_row_end;
  logic                  code_regular;
  logic [4:0]            code_word;
  logic [3:0]            code_place;
  logic [WORD_BITS-1:0]  code_word_value;
  logic                  code_fire;
  logic                  update;
  logic [BANK_WORDS-1:0] update_word;

  logic                  slice_fire;
  logic                  sync_fire;
  logic                  row_end_fire;
  logic                  row_start_fire;
  logic                  saved_q;
  logic                  ended_q;
  logic                  early_q;
  logic [BANK_WORDS-1:0] restore_valid;
  logic                  restore_start;
  logic                  init_start;
  logic                  init_active;
  logic [4:0]            init_word;
  logic [WORD_BITS-1:0]  init_context;

  logic [BANK_WORDS-1:0] valid_q;
  logic [BANK_WORDS-1:0] pending_q;
  logic [BANK_WORDS-1:0] save_select;
  logic                  save_go;

  logic                  restore_active_q;
  logic [4:0]            restore_pointer_q;
  logic [4:0]            read_bank_word;
  logic                  read_skip;
  logic                  read_go;
  logic                  return_valid_q;
  logic [4:0]            return_word_q;
  logic [63:0]           bank_read_data;

  // Tabulate each context index's bank word and place in it
  for (genvar i = 0; i < 256; i++) begin : index_entry
    assign word_of[i] = 5'(i / CTX_PER_WORD);
    assign place_of[i] = 4'(i % CTX_PER_WORD);
  end

  // Select the incoming step's word by range, which is faster than dividing by 9
  assign step_select[0] = step.ctx_idx < 8'(CTX_PER_WORD);

  for (genvar w = 1; w < BANK_WORDS; w++) begin : word_range
    assign step_select[w] = step.ctx_idx >= 8'(w * CTX_PER_WORD) & step.ctx_idx < 8'((w + 1) * CTX_PER_WORD);
  end

  assign step_regular = step.kind == STEP_BINS & step.bin_valid & ~step.bin_term;
  assign step_word = word_of[step.ctx_idx];
  assign step_place = place_of[step.ctx_idx];
  assign step_stale = step_regular & ~|(step_select & valid_q);

  // Hold a sync step until the initialization has written every word, so that the save sees them all
  assign sync_wait = code_kind == STEP_SYNC & init_active;
  assign code_take = code_advance & ~sync_wait;
  assign code_free = code_take | ~code_valid;

  // Hold the input behind a slice start, and behind a row start not yet known to restore
  assign hold_input = code_valid & (code_kind == STEP_SLICE_START | (code_kind == STEP_ROW_START & ~early_q));

  assign step_ready = code_free & ~hold_input & ~step_stale;
  assign step_accept = step_valid & step_ready;

  // Read the word, then the context
  always_comb begin
    read_word = '0;
    for (int w = 0; w < BANK_WORDS; w++) begin
      read_word = read_word | ({WORD_BITS{step_select[w]}} & word_value[w]);
    end
  end

  always_comb begin
    read_context = '0;
    for (int k = 0; k < CTX_PER_WORD; k++) begin
      read_context = read_context | ({7{step_place == 4'(k)}} & read_word[k*7 +: 7]);
    end
  end

  // Forward the update of the step being coded, after the read. The select is
  // widened with zeros, so that a word number past the last word reads 0.
  logic [31:0] code_select;

  assign code_select = 32'(step_select);
  assign same_word = code_valid & code_regular & code_select[code_word];
  assign forward = same_word & step_place == code_place;

  for (genvar k = 0; k < CTX_PER_WORD; k++) begin : place
    assign read_word_forwarded[k*7 +: 7] = same_word & code_place == 4'(k) ? code_context_next : read_word[k*7 +: 7];
  end

  // Take the fields whenever the register is free, so that the stall check gates the valid bit alone
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_valid <= 1'b0;
    end else if (code_free) begin
      code_valid <= step_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_kind <= '0;
      code_bypass_count <= '0;
      code_bypass <= '0;
      code_bin_valid <= 1'b0;
      code_bin_term <= 1'b0;
      code_bin_value <= 1'b0;
      code_end_of_slice <= 1'b0;
      code_row_end <= 1'b0;
      code_regular <= 1'b0;
      code_word <= '0;
      code_place <= '0;
      code_context <= '0;
      code_word_value <= '0;
    end else if (code_free) begin
      code_kind <= step.kind;
      code_bypass_count <= step.byp_count[2:0];
      code_bypass <= step.byp;
      code_bin_valid <= step.bin_valid;
      code_bin_term <= step.bin_term;
      code_bin_value <= step.bin_value;
      code_end_of_slice <= step.end_of_slice;
      code_row_end <= step.row_end;
      code_regular <= step_regular;
      code_word <= step_word;
      code_place <= step_place;
      code_context <= forward ? code_context_next : read_context;
      code_word_value <= read_word_forwarded;
    end
  end

  // Keep the slice's target for the start chunk
  assign slice_load = step_valid & code_free & ~hold_input & step.kind == STEP_SLICE_START;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_target <= '0;
      slice_offset <= '0;
    end else if (slice_load) begin
      slice_target <= step.slice_target;
      slice_offset <= step.slice_offset;
    end
  end

  // Decode the steps as the encoder takes them
  assign code_fire = code_valid & code_take;
  assign slice_fire = code_fire & code_kind == STEP_SLICE_START;
  assign sync_fire = code_fire & code_kind == STEP_SYNC;
  assign row_end_fire = code_fire & code_kind == STEP_BINS & code_row_end;
  assign row_start_fire = code_fire & code_kind == STEP_ROW_START;

  // Restore at the row end when the row saved before it, or at a sync step that comes after the row end
  assign restore_start = (row_end_fire & saved_q) | (sync_fire & ended_q);
  assign init_start = slice_fire | (row_start_fire & ~early_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      saved_q <= 1'b0;
      ended_q <= 1'b0;
      early_q <= 1'b0;
    end else begin
      if (slice_fire | row_start_fire | restore_start) begin
        saved_q <= 1'b0;
      end else if (sync_fire) begin
        saved_q <= 1'b1;
      end
      if (slice_fire | row_start_fire | sync_fire) begin
        ended_q <= 1'b0;
      end else if (row_end_fire & ~saved_q) begin
        ended_q <= 1'b1;
      end
      if (slice_fire | row_start_fire) begin
        early_q <= 1'b0;
      end else if (restore_start) begin
        early_q <= 1'b1;
      end
    end
  end

  // Keep the words that hold the snapshot, with those that a sync step marks in the same cycle
  assign restore_valid = pending_q | (sync_fire ? valid_q : '0);

  mpre_ctx_init u_ctx_init (
    .clk(clk),
    .rst_n(rst_n),
    .load(slice_load),
    .load_qp(step.slice_qp),
    .load_init_type(step.init_type),
    .start(init_start),
    .active(init_active),
    .word(init_word),
    .word_context(init_context)
  );

  // Walk the bank from word 0, skipping words that already hold the snapshot.
  // The walk reads words 1 to 16 only, so the valid bits are rotated and read
  // with the pointer's low four bits, word 16 at 0, and no read leaves them.
  logic [15:0] walk_valid;

  assign walk_valid = {valid_q[15:1], valid_q[16]};
  assign read_bank_word = restore_start ? 5'd0 : restore_pointer_q;
  assign read_skip = restore_start ? restore_valid[0] : walk_valid[restore_pointer_q[3:0]];
  assign read_go = (restore_start | (restore_active_q & ~init_start)) & ~read_skip;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restore_active_q <= 1'b0;
      restore_pointer_q <= '0;
      return_valid_q <= 1'b0;
      return_word_q <= '0;
    end else begin
      if (init_start) begin
        restore_active_q <= 1'b0;
      end else if (restore_start) begin
        restore_active_q <= 1'b1;
        restore_pointer_q <= 5'd1;
      end else if (restore_active_q) begin
        restore_active_q <= restore_pointer_q != 5'(BANK_WORDS - 1);
        restore_pointer_q <= restore_pointer_q + 5'd1;
      end
      return_valid_q <= read_go;
      return_word_q <= read_bank_word;
    end
  end

  // Load whole words from the initialization engine or from the bank
  assign load_bus = init_active ? init_context : bank_read_data[WORD_BITS-1:0];
  assign update = code_fire & code_regular;

  for (genvar w = 0; w < BANK_WORDS; w++) begin : group
    assign word_load[w] = (init_active & init_word == 5'(w)) | (return_valid_q & return_word_q == 5'(w) & ~restore_start & ~init_start);
    assign update_word[w] = code_valid & code_regular & code_word == 5'(w);
    assign word_write[w] = word_load[w] | (update & code_word == 5'(w));

    mpre_clock_gate u_clock_gate (
      .clk(clk),
      .enable(word_write[w]),
      .test_enable(scan_en),
      .gated_clk(word_clock[w])
    );
  end

  // Write a context from a word load or from the encoder's update, else keep it
  for (genvar c = 0; c < CONTEXTS; c++) begin : slot
    localparam int WORD = c / CTX_PER_WORD;
    localparam int PLACE = c % CTX_PER_WORD;
    logic       load;
    logic       change;
    logic       keep;
    logic [6:0] value_q;

    assign load = word_load[WORD];
    assign change = update & code_word == 5'(WORD) & code_place == 4'(PLACE);
    assign keep = ~load & ~change;

    // Select with one-hot terms, since a loaded word is never updated in the same cycle
    always_ff @(posedge word_clock[WORD]) begin
      value_q <= ({7{load}} & load_bus[PLACE*7 +: 7]) | ({7{change}} & code_context_next) | ({7{keep}} & value_q);
    end

    assign word_value[WORD][PLACE*7 +: 7] = value_q;
  end

  // Fill the last word's unused places
  assign word_value[BANK_WORDS-1][WORD_BITS-1:(CONTEXTS-(BANK_WORDS-1)*CTX_PER_WORD)*7] = '0;

  // Track the words that hold the row's contexts, and those whose snapshot is still in the array
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      pending_q <= '0;
    end else begin
      if (init_start) begin
        valid_q <= '0;
      end else if (restore_start) begin
        valid_q <= restore_valid;
      end else begin
        valid_q <= valid_q | word_load;
      end
      if (init_start) begin
        pending_q <= '0;
      end else if (sync_fire) begin
        pending_q <= (pending_q & ~save_select) | valid_q;
      end else begin
        pending_q <= pending_q & ~save_select;
      end
    end
  end

  // Save a pending word, as read for the step being coded, before the encoder changes it
  assign save_select = update_word & pending_q;
  assign save_go = |save_select;

  mpre_regfile_64x64 u_bank (
    .clk(clk),
    .write(save_go),
    .write_address({1'b0, code_word}),
    .write_data({1'b0, code_word_value}),
    .read(read_go),
    .read_address({1'b0, read_bank_word}),
    .read_data(bank_read_data)
  );

endmodule
