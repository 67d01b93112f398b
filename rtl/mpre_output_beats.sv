// Output beat packer

module mpre_output_beats (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,

  // Chunks of up to 12 bytes
  input  logic        chunk_valid,
  input  logic [95:0] chunk_bytes,
  input  logic [3:0]  chunk_length,
  input  logic        chunk_end,
  input  logic        chunk_first,
  output logic        chunk_ready,

  // Output stream
  output logic        bs_tvalid,
  input  logic        bs_tready,
  output logic [63:0] bs_tdata,
  output logic [7:0]  bs_tkeep,
  output logic        bs_tlast,
  output logic        bs_first,

  output logic        idle
);

  // Hold up to 11 bytes left over from the last chunk
  logic [87:0] held;
  logic [3:0]  held_count;
  logic        flush;

  // Hold one beat behind the output register
  logic        skid_valid;
  logic [63:0] skid_data;
  logic [7:0]  skid_keep;
  logic        skid_last;
  logic        skid_first;
  logic        head_valid;

  // Line up the held bytes and the new chunk
  logic        room;
  logic        take;
  logic [4:0]  length;
  logic        finish;
  logic [151:0] joined;
  logic        emit;
  logic        emit_last;
  logic [7:0]  emit_keep;
  logic [63:0] emit_data;

  assign room = ~skid_valid;
  assign chunk_ready = room & (held_count < 4'd8) & ~flush;
  assign take = chunk_valid & chunk_ready;
  assign length = {1'b0, held_count} + (take ? {1'b0, chunk_length} : 5'd0);
  assign finish = flush | (take & chunk_end);

  always_comb begin
    joined = {64'd0, held};
    if (take) begin
      for (int start = 0; start < 8; start++) begin
        if (held_count == 4'(start)) begin
          joined[8*start +: 96] = chunk_bytes;
        end
      end
    end
  end

  // Send a full beat, or the rest of a slice with its last beat
  assign emit = room & ((length >= 5'd8) | (finish & (length != 5'd0)));
  assign emit_last = finish & (length <= 5'd8);

  // Clear the bytes past the end of a slice
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      emit_keep[b] = (5'(b) < length);
      emit_data[8*b +: 8] = emit_keep[b] ? joined[8*b +: 8] : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_count <= '0;
      flush <= 1'b0;
    end else if (room) begin
      if (emit && !emit_last) begin
        held_count <= 4'(length - 5'd8);
        flush <= finish;
      end else if (emit) begin
        held_count <= 4'd0;
        flush <= 1'b0;
      end else begin
        held_count <= 4'(length);
      end
    end
  end

  logic held_clk;

  mpre_clock_gate u_held_gate (
    .clk(clk),
    .enable(room),
    .test_enable(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held <= emit ? joined[151:64] : joined[87:0];
  end

  // Register the output with one skid entry, so that bs_tready reaches only two registers
  logic head_load;

  assign head_load = ~head_valid | bs_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= skid_valid | emit;
      skid_valid <= 1'b0;
    end else if (emit) begin
      skid_valid <= 1'b1;
    end
  end

  logic head_clk;
  logic skid_clk;

  // Open the head's gate in reset too, so that keep and last reset with it
  mpre_clock_gate u_head_gate (
    .clk(clk),
    .enable(~rst_n | (head_load & (skid_valid | emit))),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  mpre_clock_gate u_skid_gate (
    .clk(clk),
    .enable(~head_load & emit),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge head_clk) begin
    bs_tdata <= skid_valid ? skid_data : emit_data;
    bs_first <= skid_valid ? skid_first : (take & chunk_first);
  end

  always_ff @(posedge head_clk) begin
    if (!rst_n) begin
      bs_tkeep <= '0;
      bs_tlast <= 1'b0;
    end else begin
      bs_tkeep <= skid_valid ? skid_keep : emit_keep;
      bs_tlast <= skid_valid ? skid_last : emit_last;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= emit_data;
    skid_keep <= emit_keep;
    skid_last <= emit_last;
    skid_first <= take & chunk_first;
  end

  assign bs_tvalid = head_valid & port_rst_n;
  assign idle = ~head_valid & ~skid_valid & (held_count == 4'd0) & ~flush;

endmodule
