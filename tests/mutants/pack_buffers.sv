// Packer and bitstream buffers, joined as in the partition

module pack_buffers
  import mpre_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 error,
  input  logic                 chunk_valid,
  output logic                 chunk_ready,
  input  logic [4:0]           chunk_count,
  input  logic [CHUNK_BITS:0]  chunk_bits,
  input  logic                 chunk_flush,
  input  logic                 chunk_end_of_slice,
  input  logic                 chunk_start,
  input  logic [15:0]          chunk_target,
  input  logic [2:0]           chunk_offset,
  output logic                 res_valid,
  output result_t              res_data,
  input  logic                 rd_cmd_valid,
  input  logic                 rd_cmd_drain,
  input  logic                 rd_cmd_buffer,
  input  logic                 rd_pull,
  output logic                 rd_valid,
  output logic [63:0]          rd_data,
  output logic                 rd_last,
  output logic [2:0]           rd_bytes
);

  logic        buffer_free;
  logic        slice_open;
  logic [15:0] open_target;
  logic [2:0]  open_offset;
  logic        slice_done;
  logic [8:0]  done_words;
  logic [2:0]  done_last_bytes;
  logic [11:0] done_escaped_size;
  logic        done_overflow;
  logic [3:0]  done_entry_points;
  logic        write_valid;
  logic [7:0]  write_address;
  logic [63:0] write_data;
  logic        entry_valid;
  logic [3:0]  entry_index;
  logic [11:0] entry_size;

  mpre_packer u_packer (
    .clk(clk),
    .rst_n(rst_n),
    .chunk_valid(chunk_valid),
    .chunk_ready(chunk_ready),
    .chunk_count(chunk_count),
    .chunk_bits(chunk_bits),
    .chunk_flush(chunk_flush),
    .chunk_end_of_slice(chunk_end_of_slice),
    .chunk_start(chunk_start),
    .chunk_target(chunk_target),
    .chunk_offset(chunk_offset),
    .buffer_free(buffer_free),
    .slice_open(slice_open),
    .open_target(open_target),
    .open_offset(open_offset),
    .slice_done(slice_done),
    .done_words(done_words),
    .done_last_bytes(done_last_bytes),
    .done_escaped_size(done_escaped_size),
    .done_overflow(done_overflow),
    .done_entry_points(done_entry_points),
    .write_valid(write_valid),
    .write_address(write_address),
    .write_data(write_data),
    .entry_valid(entry_valid),
    .entry_index(entry_index),
    .entry_size(entry_size)
  );

  mpre_bs_buffers u_bs_buffers (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .error(error),
    .buffer_free(buffer_free),
    .slice_open(slice_open),
    .open_target(open_target),
    .open_offset(open_offset),
    .slice_done(slice_done),
    .done_words(done_words),
    .done_last_bytes(done_last_bytes),
    .done_escaped_size(done_escaped_size),
    .done_overflow(done_overflow),
    .done_entry_points(done_entry_points),
    .write_valid(write_valid),
    .write_address(write_address),
    .write_data(write_data),
    .entry_valid(entry_valid),
    .entry_index(entry_index),
    .entry_size(entry_size),
    .res_valid(res_valid),
    .res_data(res_data),
    .rd_cmd_valid(rd_cmd_valid),
    .rd_cmd_drain(rd_cmd_drain),
    .rd_cmd_buffer(rd_cmd_buffer),
    .rd_pull(rd_pull),
    .rd_valid(rd_valid),
    .rd_data(rd_data),
    .rd_last(rd_last),
    .rd_bytes(rd_bytes)
  );

  // Start every trace in reset
  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;
  always_comb if (!started) assume (!rst_n);

  // Keep to the encoder's chunk rules: a slice start first, at most
  // CHUNK_BITS bits a chunk, and the end of a slice only on a flush
  logic need_start = 1'b1;
  always_ff @(posedge clk) begin
    if (!rst_n) need_start <= 1'b1;
    else if (chunk_valid & chunk_ready) need_start <= chunk_flush & chunk_end_of_slice;
  end
  always_comb if (chunk_valid) assume ((chunk_start == need_start) && (chunk_count <= 5'(CHUNK_BITS))
                                      && (!chunk_end_of_slice || chunk_flush));

endmodule
