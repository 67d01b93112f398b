// INLET-MPRE top

module inlet_mpre
  import mpre_pkg::*;
(
  input  logic         clk,
  input  logic         clk_lite,
  input  logic         rst_n,
  input  logic         rst_lite_n,

  // Records
  input  logic         rec_tvalid,
  output logic         rec_tready,
  input  logic [127:0] rec_tdata,
  input  logic         rec_tlast,

  // Bitstream
  output logic         bs_tvalid,
  input  logic         bs_tready,
  output logic [63:0]  bs_tdata,
  output logic [7:0]   bs_tkeep,
  output logic         bs_tlast,

  // AXI4-Lite
  input  logic         lite_awvalid,
  output logic         lite_awready,
  input  logic [7:0]   lite_awaddr,
  input  logic [2:0]   lite_awprot,
  input  logic         lite_wvalid,
  output logic         lite_wready,
  input  logic [31:0]  lite_wdata,
  input  logic [3:0]   lite_wstrb,
  output logic         lite_bvalid,
  input  logic         lite_bready,
  output logic [1:0]   lite_bresp,
  input  logic         lite_arvalid,
  output logic         lite_arready,
  input  logic [7:0]   lite_araddr,
  input  logic [2:0]   lite_arprot,
  output logic         lite_rvalid,
  input  logic         lite_rready,
  output logic [31:0]  lite_rdata,
  output logic [1:0]   lite_rresp,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Synchronize the resets
  logic       core_rst_n;
  logic       lite_rst_n;
  logic [7:0] pass_rst_n;
  logic [3:0] spine_reset_n;
  logic       west_reset_n;
  logic       west_port_reset_n;
  logic       east_reset_n;
  logic       east_port_reset_n;

  mpre_reset_sync u_core_reset_sync (
    .clk(clk),
    .reset_n_pin(rst_n),
    .test_mode(test_mode),
    .reset_n(core_rst_n)
  );

  mpre_reset_sync u_lite_reset_sync (
    .clk(clk_lite),
    .reset_n_pin(rst_lite_n),
    .test_mode(test_mode),
    .reset_n(lite_rst_n)
  );

  // Fan the core reset out to every group and port edge through equal stages
  mpre_reset_tree u_reset_tree (
    .clk(clk),
    .rst_n(core_rst_n),
    .pass_rst_n(pass_rst_n),
    .spine_reset_n(spine_reset_n),
    .west_reset_n(west_reset_n),
    .west_port_reset_n(west_port_reset_n),
    .east_reset_n(east_reset_n),
    .east_port_reset_n(east_port_reset_n)
  );

  // Collect the partition ports by pass
  logic [7:0]             bc_valid;
  logic [7:0][63:0]       bc_data;
  logic [7:0]             bc_room;
  logic [7:0]             res_valid;
  logic [7:0][37:0]       res_data;
  logic [7:0]             rd_cmd_valid;
  logic [7:0]             rd_cmd_drain;
  logic [7:0]             rd_cmd_buffer;
  logic [7:0]             rd_pull;
  logic [7:0]             rd_valid;
  logic [7:0][63:0]       rd_data;
  logic [7:0]             rd_last;
  logic [7:0][2:0]        rd_bytes;
  logic [8:0][7:0]        scan_chain;

  // Take in records and store them
  logic             lite_enable;
  logic             write_valid;
  logic             write_store;
  logic [7:0]       write_address;
  logic [255:0]     write_data;
  logic [1:0]       store_filled;
  logic [1:0][8:0]  store_words;
  logic [1:0]       store_closed;
  logic [1:0]       store_last_half;
  logic [1:0]       store_release;
  logic             slice_in;
  logic             ingress_error;

  mpre_ingress u_ingress (
    .clk(clk),
    .rst_n(west_reset_n),
    .port_rst_n(west_port_reset_n),
    .scan_en(scan_en),
    .ctrl_enable(lite_enable),
    .rec_tvalid(rec_tvalid),
    .rec_tready(rec_tready),
    .rec_tdata(rec_tdata),
    .rec_tlast(rec_tlast),
    .write_valid(write_valid),
    .write_store(write_store),
    .write_address(write_address),
    .write_data(write_data),
    .filled(store_filled),
    .words(store_words),
    .closed(store_closed),
    .last_half(store_last_half),
    .release_store(store_release),
    .slice_in(slice_in),
    .record_error(ingress_error)
  );

  logic [1:0]        store_enable;
  logic [1:0]        store_write;
  logic [1:0][7:0]   store_address;
  logic [1:0][255:0] store_read_data;

  mpre_sram_256x256 u_rec_store0 (
    .clk(clk),
    .enable(store_enable[0]),
    .write(store_write[0]),
    .address(store_address[0]),
    .write_data(write_data),
    .read_data(store_read_data[0])
  );

  mpre_sram_256x256 u_rec_store1 (
    .clk(clk),
    .enable(store_enable[1]),
    .write(store_write[1]),
    .address(store_address[1]),
    .write_data(write_data),
    .read_data(store_read_data[1])
  );

  // Replay into the broadcast spine, west to east
  logic             replay_valid;
  logic [63:0]      replay_data;
  logic [4:0]       spine_room;
  logic [4:0]       spine_valid;
  logic [4:0][63:0] spine_data;

  mpre_replay u_replay (
    .clk(clk),
    .rst_n(west_reset_n),
    .scan_en(scan_en),
    .filled(store_filled),
    .words(store_words),
    .closed(store_closed),
    .last_half(store_last_half),
    .release_store(store_release),
    .write_valid(write_valid),
    .write_store(write_store),
    .write_address(write_address),
    .store_enable(store_enable),
    .store_write(store_write),
    .store_address(store_address),
    .store_read_data(store_read_data),
    .room(spine_room[4]),
    .bc_valid(replay_valid),
    .bc_data(replay_data)
  );

  assign spine_valid[4] = replay_valid;
  assign spine_data[4] = replay_data;
  assign spine_room[0] = 1'b1;

  mpre_bc_stage u_bc_stage3 (
    .clk(clk),
    .rst_n(spine_reset_n[3]),
    .scan_en(scan_en),
    .bc_valid_in(spine_valid[4]),
    .bc_data_in(spine_data[4]),
    .bc_valid(spine_valid[3]),
    .bc_data(spine_data[3]),
    .room_east(spine_room[3]),
    .pass_room(bc_room[7:6]),
    .room_west(spine_room[4])
  );

  mpre_bc_stage u_bc_stage2 (
    .clk(clk),
    .rst_n(spine_reset_n[2]),
    .scan_en(scan_en),
    .bc_valid_in(spine_valid[3]),
    .bc_data_in(spine_data[3]),
    .bc_valid(spine_valid[2]),
    .bc_data(spine_data[2]),
    .room_east(spine_room[2]),
    .pass_room(bc_room[5:4]),
    .room_west(spine_room[3])
  );

  mpre_bc_stage u_bc_stage1 (
    .clk(clk),
    .rst_n(spine_reset_n[1]),
    .scan_en(scan_en),
    .bc_valid_in(spine_valid[2]),
    .bc_data_in(spine_data[2]),
    .bc_valid(spine_valid[1]),
    .bc_data(spine_data[1]),
    .room_east(spine_room[1]),
    .pass_room(bc_room[3:2]),
    .room_west(spine_room[2])
  );

  mpre_bc_stage u_bc_stage0 (
    .clk(clk),
    .rst_n(spine_reset_n[0]),
    .scan_en(scan_en),
    .bc_valid_in(spine_valid[1]),
    .bc_data_in(spine_data[1]),
    .bc_valid(spine_valid[0]),
    .bc_data(spine_data[0]),
    .room_east(spine_room[0]),
    .pass_room(bc_room[1:0]),
    .room_west(spine_room[1])
  );

  for (genvar k = 0; k < 8; k++) begin : g_broadcast
    assign bc_valid[k] = spine_valid[k / 2];
    assign bc_data[k] = spine_data[k / 2];
  end

  // Collect results along the spine, west to east
  logic [4:0][7:0]       lane_valid;
  logic [4:0][7:0]       lane_eligible;
  logic [4:0][7:0]       lane_overflow;
  logic [4:0][7:0]       lane_buffer;
  logic [4:0][7:0]       lane_error;
  logic [4:0][7:0][2:0]  lane_offset;
  logic [4:0][7:0][3:0]  lane_entries;
  logic [4:0][7:0][11:0] lane_size;

  assign lane_valid[4] = '0;
  assign lane_eligible[4] = '0;
  assign lane_overflow[4] = '0;
  assign lane_buffer[4] = '0;
  assign lane_error[4] = '0;
  assign lane_offset[4] = '0;
  assign lane_entries[4] = '0;
  assign lane_size[4] = '0;

  mpre_result_stage #(
    .COLUMN(3)
  ) u_result_stage3 (
    .clk(clk),
    .rst_n(spine_reset_n[3]),
    .scan_en(scan_en),
    .res_valid(res_valid[7:6]),
    .res_data(res_data[7:6]),
    .valid_in(lane_valid[4]),
    .eligible_in(lane_eligible[4]),
    .overflow_in(lane_overflow[4]),
    .buffer_in(lane_buffer[4]),
    .error_in(lane_error[4]),
    .offset_in(lane_offset[4]),
    .entries_in(lane_entries[4]),
    .size_in(lane_size[4]),
    .valid(lane_valid[3]),
    .eligible(lane_eligible[3]),
    .overflow(lane_overflow[3]),
    .buffer(lane_buffer[3]),
    .error(lane_error[3]),
    .offset(lane_offset[3]),
    .entries(lane_entries[3]),
    .size(lane_size[3])
  );

  mpre_result_stage #(
    .COLUMN(2)
  ) u_result_stage2 (
    .clk(clk),
    .rst_n(spine_reset_n[2]),
    .scan_en(scan_en),
    .res_valid(res_valid[5:4]),
    .res_data(res_data[5:4]),
    .valid_in(lane_valid[3]),
    .eligible_in(lane_eligible[3]),
    .overflow_in(lane_overflow[3]),
    .buffer_in(lane_buffer[3]),
    .error_in(lane_error[3]),
    .offset_in(lane_offset[3]),
    .entries_in(lane_entries[3]),
    .size_in(lane_size[3]),
    .valid(lane_valid[2]),
    .eligible(lane_eligible[2]),
    .overflow(lane_overflow[2]),
    .buffer(lane_buffer[2]),
    .error(lane_error[2]),
    .offset(lane_offset[2]),
    .entries(lane_entries[2]),
    .size(lane_size[2])
  );

  mpre_result_stage #(
    .COLUMN(1)
  ) u_result_stage1 (
    .clk(clk),
    .rst_n(spine_reset_n[1]),
    .scan_en(scan_en),
    .res_valid(res_valid[3:2]),
    .res_data(res_data[3:2]),
    .valid_in(lane_valid[2]),
    .eligible_in(lane_eligible[2]),
    .overflow_in(lane_overflow[2]),
    .buffer_in(lane_buffer[2]),
    .error_in(lane_error[2]),
    .offset_in(lane_offset[2]),
    .entries_in(lane_entries[2]),
    .size_in(lane_size[2]),
    .valid(lane_valid[1]),
    .eligible(lane_eligible[1]),
    .overflow(lane_overflow[1]),
    .buffer(lane_buffer[1]),
    .error(lane_error[1]),
    .offset(lane_offset[1]),
    .entries(lane_entries[1]),
    .size(lane_size[1])
  );

  mpre_result_stage #(
    .COLUMN(0)
  ) u_result_stage0 (
    .clk(clk),
    .rst_n(spine_reset_n[0]),
    .scan_en(scan_en),
    .res_valid(res_valid[1:0]),
    .res_data(res_data[1:0]),
    .valid_in(lane_valid[1]),
    .eligible_in(lane_eligible[1]),
    .overflow_in(lane_overflow[1]),
    .buffer_in(lane_buffer[1]),
    .error_in(lane_error[1]),
    .offset_in(lane_offset[1]),
    .entries_in(lane_entries[1]),
    .size_in(lane_size[1]),
    .valid(lane_valid[0]),
    .eligible(lane_eligible[0]),
    .overflow(lane_overflow[0]),
    .buffer(lane_buffer[0]),
    .error(lane_error[0]),
    .offset(lane_offset[0]),
    .entries(lane_entries[0]),
    .size(lane_size[0])
  );

  // Select a pass
  result_t     pass0_result;
  logic        slice_ready;
  logic        commit;
  logic        cmd_valid;
  logic [7:0]  cmd_drain;
  logic [7:0]  cmd_buffer;
  logic        first_pull;
  logic        info_load;
  logic [1:0]  info_status;
  logic [2:0]  info_pass;
  logic [2:0]  info_offset;
  logic [3:0]  info_entries;
  logic [11:0] info_size;
  logic [15:0] info_target;
  logic        info_error;

  assign pass0_result = res_data[0];

  mpre_selector u_selector (
    .clk(clk),
    .rst_n(east_reset_n),
    .scan_en(scan_en),
    .lane_valid(lane_valid[0]),
    .lane_eligible(lane_eligible[0]),
    .lane_overflow(lane_overflow[0]),
    .lane_buffer(lane_buffer[0]),
    .lane_error(lane_error[0]),
    .lane_offset(lane_offset[0]),
    .lane_entries(lane_entries[0]),
    .lane_size(lane_size[0]),
    .target_valid(res_valid[0]),
    .target_buffer(pass0_result.buffer),
    .target(pass0_result.target),
    .slice_ready(slice_ready),
    .commit(commit),
    .cmd_valid(cmd_valid),
    .cmd_drain(cmd_drain),
    .cmd_buffer(cmd_buffer),
    .first_pull(first_pull),
    .info_load(info_load),
    .info_status(info_status),
    .info_pass(info_pass),
    .info_offset(info_offset),
    .info_entries(info_entries),
    .info_size(info_size),
    .info_target(info_target),
    .info_error(info_error)
  );

  // Send drain commands west
  logic            pull;
  logic [4:0]      command_valid;
  logic [4:0][7:0] command_drain;
  logic [4:0][7:0] command_buffer;
  logic [4:0]      command_pull;

  assign command_valid[0] = cmd_valid;
  assign command_drain[0] = cmd_drain;
  assign command_buffer[0] = cmd_buffer;
  assign command_pull[0] = pull;

  mpre_cmd_stage #(
    .COLUMN(0)
  ) u_cmd_stage0 (
    .clk(clk),
    .rst_n(spine_reset_n[0]),
    .valid_in(command_valid[0]),
    .drain_in(command_drain[0]),
    .buffer_in(command_buffer[0]),
    .pull_in(command_pull[0]),
    .valid(command_valid[1]),
    .drain(command_drain[1]),
    .buffer(command_buffer[1]),
    .pull(command_pull[1]),
    .rd_cmd_valid(rd_cmd_valid[1:0]),
    .rd_cmd_drain(rd_cmd_drain[1:0]),
    .rd_cmd_buffer(rd_cmd_buffer[1:0]),
    .rd_pull(rd_pull[1:0])
  );

  mpre_cmd_stage #(
    .COLUMN(1)
  ) u_cmd_stage1 (
    .clk(clk),
    .rst_n(spine_reset_n[1]),
    .valid_in(command_valid[1]),
    .drain_in(command_drain[1]),
    .buffer_in(command_buffer[1]),
    .pull_in(command_pull[1]),
    .valid(command_valid[2]),
    .drain(command_drain[2]),
    .buffer(command_buffer[2]),
    .pull(command_pull[2]),
    .rd_cmd_valid(rd_cmd_valid[3:2]),
    .rd_cmd_drain(rd_cmd_drain[3:2]),
    .rd_cmd_buffer(rd_cmd_buffer[3:2]),
    .rd_pull(rd_pull[3:2])
  );

  mpre_cmd_stage #(
    .COLUMN(2)
  ) u_cmd_stage2 (
    .clk(clk),
    .rst_n(spine_reset_n[2]),
    .valid_in(command_valid[2]),
    .drain_in(command_drain[2]),
    .buffer_in(command_buffer[2]),
    .pull_in(command_pull[2]),
    .valid(command_valid[3]),
    .drain(command_drain[3]),
    .buffer(command_buffer[3]),
    .pull(command_pull[3]),
    .rd_cmd_valid(rd_cmd_valid[5:4]),
    .rd_cmd_drain(rd_cmd_drain[5:4]),
    .rd_cmd_buffer(rd_cmd_buffer[5:4]),
    .rd_pull(rd_pull[5:4])
  );

  mpre_cmd_stage #(
    .COLUMN(3)
  ) u_cmd_stage3 (
    .clk(clk),
    .rst_n(spine_reset_n[3]),
    .valid_in(command_valid[3]),
    .drain_in(command_drain[3]),
    .buffer_in(command_buffer[3]),
    .pull_in(command_pull[3]),
    .valid(command_valid[4]),
    .drain(command_drain[4]),
    .buffer(command_buffer[4]),
    .pull(command_pull[4]),
    .rd_cmd_valid(rd_cmd_valid[7:6]),
    .rd_cmd_drain(rd_cmd_drain[7:6]),
    .rd_cmd_buffer(rd_cmd_buffer[7:6]),
    .rd_pull(rd_pull[7:6])
  );

  // Return drained words east
  logic [4:0]       return_valid;
  logic [4:0][63:0] return_data;
  logic [4:0]       return_last;
  logic [4:0][2:0]  return_bytes;

  assign return_valid[4] = 1'b0;
  assign return_data[4] = '0;
  assign return_last[4] = 1'b0;
  assign return_bytes[4] = '0;

  mpre_return_stage u_return_stage3 (
    .clk(clk),
    .rst_n(spine_reset_n[3]),
    .valid_in(return_valid[4]),
    .data_in(return_data[4]),
    .last_in(return_last[4]),
    .bytes_in(return_bytes[4]),
    .rd_valid(rd_valid[7:6]),
    .rd_data(rd_data[7:6]),
    .rd_last(rd_last[7:6]),
    .rd_bytes(rd_bytes[7:6]),
    .valid(return_valid[3]),
    .data(return_data[3]),
    .last(return_last[3]),
    .bytes(return_bytes[3])
  );

  mpre_return_stage u_return_stage2 (
    .clk(clk),
    .rst_n(spine_reset_n[2]),
    .valid_in(return_valid[3]),
    .data_in(return_data[3]),
    .last_in(return_last[3]),
    .bytes_in(return_bytes[3]),
    .rd_valid(rd_valid[5:4]),
    .rd_data(rd_data[5:4]),
    .rd_last(rd_last[5:4]),
    .rd_bytes(rd_bytes[5:4]),
    .valid(return_valid[2]),
    .data(return_data[2]),
    .last(return_last[2]),
    .bytes(return_bytes[2])
  );

  mpre_return_stage u_return_stage1 (
    .clk(clk),
    .rst_n(spine_reset_n[1]),
    .valid_in(return_valid[2]),
    .data_in(return_data[2]),
    .last_in(return_last[2]),
    .bytes_in(return_bytes[2]),
    .rd_valid(rd_valid[3:2]),
    .rd_data(rd_data[3:2]),
    .rd_last(rd_last[3:2]),
    .rd_bytes(rd_bytes[3:2]),
    .valid(return_valid[1]),
    .data(return_data[1]),
    .last(return_last[1]),
    .bytes(return_bytes[1])
  );

  mpre_return_stage u_return_stage0 (
    .clk(clk),
    .rst_n(spine_reset_n[0]),
    .valid_in(return_valid[1]),
    .data_in(return_data[1]),
    .last_in(return_last[1]),
    .bytes_in(return_bytes[1]),
    .rd_valid(rd_valid[1:0]),
    .rd_data(rd_data[1:0]),
    .rd_last(rd_last[1:0]),
    .rd_bytes(rd_bytes[1:0]),
    .valid(return_valid[0]),
    .data(return_data[0]),
    .last(return_last[0]),
    .bytes(return_bytes[0])
  );

  // Format the output
  logic        chunk_valid;
  logic [95:0] chunk_bytes;
  logic [3:0]  chunk_length;
  logic        chunk_end;
  logic        chunk_first;
  logic        chunk_ready;
  logic        control_idle;
  logic        beats_idle;
  logic        bs_first;

  mpre_output_control u_output_control (
    .clk(clk),
    .rst_n(east_reset_n),
    .scan_en(scan_en),
    .commit(commit),
    .first_pull(first_pull),
    .info_load(info_load),
    .info_status(info_status),
    .info_pass(info_pass),
    .info_offset(info_offset),
    .info_entries(info_entries),
    .info_size(info_size),
    .info_target(info_target),
    .slice_ready(slice_ready),
    .pull(pull),
    .return_valid(return_valid[0]),
    .return_data(return_data[0]),
    .return_last(return_last[0]),
    .return_bytes(return_bytes[0]),
    .chunk_valid(chunk_valid),
    .chunk_bytes(chunk_bytes),
    .chunk_length(chunk_length),
    .chunk_end(chunk_end),
    .chunk_first(chunk_first),
    .chunk_ready(chunk_ready),
    .idle(control_idle)
  );

  mpre_output_beats u_output_beats (
    .clk(clk),
    .rst_n(east_reset_n),
    .port_rst_n(east_port_reset_n),
    .scan_en(scan_en),
    .chunk_valid(chunk_valid),
    .chunk_bytes(chunk_bytes),
    .chunk_length(chunk_length),
    .chunk_end(chunk_end),
    .chunk_first(chunk_first),
    .chunk_ready(chunk_ready),
    .bs_tvalid(bs_tvalid),
    .bs_tready(bs_tready),
    .bs_tdata(bs_tdata),
    .bs_tkeep(bs_tkeep),
    .bs_tlast(bs_tlast),
    .bs_first(bs_first),
    .idle(beats_idle)
  );

  // Keep registers and events
  logic        lite_toggle;
  logic        bs_transfer;
  logic [1:0]  xfer_slices_in;
  logic [1:0]  xfer_slices_out;
  logic [2:0]  xfer_status;
  logic        xfer_descriptor_valid;
  logic [31:0] xfer_descriptor;

  assign bs_transfer = bs_tvalid & bs_tready;

  mpre_event_transfer u_event_transfer (
    .clk(clk),
    .rst_n(east_reset_n),
    .scan_en(scan_en),
    .lite_toggle(lite_toggle),
    .slice_in(slice_in),
    .slice_out(bs_transfer & bs_tlast),
    .over_target(bs_transfer & bs_first & (bs_tdata[23:22] == 2'd1)),
    .failed(bs_transfer & bs_first & (bs_tdata[23:22] == 2'd2)),
    .record_error(ingress_error | (info_load & info_error)),
    .descriptor_sent(bs_transfer & bs_first),
    .descriptor_offered(bs_tvalid & bs_first),
    .descriptor(bs_tdata[31:0]),
    .xfer_slices_in(xfer_slices_in),
    .xfer_slices_out(xfer_slices_out),
    .xfer_status(xfer_status),
    .xfer_descriptor_valid(xfer_descriptor_valid),
    .xfer_descriptor(xfer_descriptor)
  );

  mpre_lite_regs u_lite_regs (
    .clk_lite(clk_lite),
    .rst_n(lite_rst_n),
    .lite_awvalid(lite_awvalid),
    .lite_awready(lite_awready),
    .lite_awaddr(lite_awaddr),
    .lite_wvalid(lite_wvalid),
    .lite_wready(lite_wready),
    .lite_wdata(lite_wdata),
    .lite_wstrb(lite_wstrb),
    .lite_bvalid(lite_bvalid),
    .lite_bready(lite_bready),
    .lite_bresp(lite_bresp),
    .lite_arvalid(lite_arvalid),
    .lite_arready(lite_arready),
    .lite_araddr(lite_araddr),
    .lite_rvalid(lite_rvalid),
    .lite_rready(lite_rready),
    .lite_rdata(lite_rdata),
    .lite_rresp(lite_rresp),
    .lite_toggle(lite_toggle),
    .enable(lite_enable),
    .xfer_slices_in(xfer_slices_in),
    .xfer_slices_out(xfer_slices_out),
    .xfer_status(xfer_status),
    .xfer_descriptor_valid(xfer_descriptor_valid),
    .xfer_descriptor(xfer_descriptor)
  );

  // Check the handover to clk_lite: every xfer register holds over the clk edge
  // between two clk_lite edges, so that it changes only at a clk_lite edge and
  // clk_lite samples each value two clk cycles after its launch. The copy has no
  // reset, because the xfer registers may keep their values through a core reset.
  logic [39:0] handover;
  logic [39:0] handover_before;

  assign handover = {xfer_slices_in, xfer_slices_out, xfer_status, xfer_descriptor_valid, xfer_descriptor};

  always_ff @(posedge clk) begin
    handover_before <= handover;
  end

  // Judge nothing while either reset pin is low, or before the core reset pin
  // has first been low. Registers start from any value until reset has acted,
  // and at power-up the pins may be high for some cycles before the first reset.
  // The flag loads nothing but the assertions, so synthesis removes it.
  logic core_reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      core_reset_seen <= 1'b1;
  end

  property handover_held;
    @(posedge clk_lite) disable iff (!rst_n || !rst_lite_n || !core_reset_seen) handover === handover_before;
  endproperty

  assert property (handover_held);

  // Check the commit budget: a result from the farthest column that completes a slice while the output
  // is idle puts the descriptor on bs_* 10 cycles later and the first drained word 16 cycles later
  logic output_idle;
  logic far_result;
  logic far_drain;
  logic full_first_word;

  assign output_idle = control_idle & beats_idle;
  assign far_result = res_valid[6] | res_valid[7];
  assign far_drain = cmd_drain[6] | cmd_drain[7];

  // A first word shorter than a beat waits for the padding behind it, so it is left out
  assign full_first_word = (info_entries != 4'd0) | (info_size >= 12'd8);

  // Shift each term along, so that bit n holds its value from n + 1 cycles back
  logic [15:0] far_result_history;
  logic [5:0]  commit_history;
  logic [11:0] drain_history;
  logic [10:0] full_word_history;
  logic [5:0]  ready_history;

  always_ff @(posedge clk) begin
    if (!east_reset_n) begin
      far_result_history <= '0;
      commit_history <= '0;
      drain_history <= '0;
      full_word_history <= '0;
      ready_history <= '0;
    end else begin
      far_result_history <= {far_result_history[14:0], far_result};
      commit_history <= {commit_history[4:0], commit & output_idle};
      drain_history <= {drain_history[10:0], first_pull & far_drain & output_idle};
      full_word_history <= {full_word_history[9:0], full_first_word};
      ready_history <= {ready_history[4:0], bs_tready};
    end
  end

  property descriptor_in_budget;
    @(posedge clk) disable iff (!rst_n || !east_reset_n || !core_reset_seen)
    far_result_history[9] & commit_history[5] |-> bs_tvalid & bs_first;
  endproperty

  property drained_word_in_budget;
    @(posedge clk) disable iff (!rst_n || !east_reset_n || !core_reset_seen)
    far_result_history[15] & drain_history[11] & full_word_history[10] & ready_history[5] |-> bs_tvalid & ~bs_first;
  endproperty

  assert property (descriptor_in_budget);
  assert property (drained_word_in_budget);

  // Place the partitions, scan chains in series from pass 0
  assign scan_chain[0] = scan_in;

  mpre_pass u_pass0 (
    .clk(clk),
    .rst_n(pass_rst_n[0]),
    .cfg_offset(3'd0),
    .bc_valid(bc_valid[0]),
    .bc_data(bc_data[0]),
    .bc_room(bc_room[0]),
    .res_valid(res_valid[0]),
    .res_data(res_data[0]),
    .rd_cmd_valid(rd_cmd_valid[0]),
    .rd_cmd_drain(rd_cmd_drain[0]),
    .rd_cmd_buffer(rd_cmd_buffer[0]),
    .rd_pull(rd_pull[0]),
    .rd_valid(rd_valid[0]),
    .rd_data(rd_data[0]),
    .rd_last(rd_last[0]),
    .rd_bytes(rd_bytes[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_chain[0]),
    .scan_out(scan_chain[1])
  );

  mpre_pass u_pass1 (
    .clk(clk),
    .rst_n(pass_rst_n[1]),
    .cfg_offset(3'd1),
    .bc_valid(bc_valid[1]),
    .bc_data(bc_data[1]),
    .bc_room(bc_room[1]),
    .res_valid(res_valid[1]),
    .res_data(res_data[1]),
    .rd_cmd_valid(rd_cmd_valid[1]),
    .rd_cmd_drain(rd_cmd_drain[1]),
    .rd_cmd_buffer(rd_cmd_buffer[1]),
    .rd_pull(rd_pull[1]),
    .rd_valid(rd_valid[1]),
    .rd_data(rd_data[1]),
    .rd_last(rd_last[1]),
    .rd_bytes(rd_bytes[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_chain[1]),
    .scan_out(scan_chain[2])
  );

  mpre_pass u_pass2 (
    .clk(clk),
    .rst_n(pass_rst_n[2]),
    .cfg_offset(3'd2),
    .bc_valid(bc_valid[2]),
    .bc_data(bc_data[2]),
    .bc_room(bc_room[2]),
    .res_valid(res_valid[2]),
    .res_data(res_data[2]),
    .rd_cmd_valid(rd_cmd_valid[2]),
    .rd_cmd_drain(rd_cmd_drain[2]),
    .rd_cmd_buffer(rd_cmd_buffer[2]),
    .rd_pull(rd_pull[2]),
    .rd_valid(rd_valid[2]),
    .rd_data(rd_data[2]),
    .rd_last(rd_last[2]),
    .rd_bytes(rd_bytes[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_chain[2]),
    .scan_out(scan_chain[3])
  );

  mpre_pass u_pass3 (
    .clk(clk),
    .rst_n(pass_rst_n[3]),
    .cfg_offset(3'd3),
    .bc_valid(bc_valid[3]),
    .bc_data(bc_data[3]),
    .bc_room(bc_room[3]),
    .res_valid(res_valid[3]),
    .res_data(res_data[3]),
    .rd_cmd_valid(rd_cmd_valid[3]),
    .rd_cmd_drain(rd_cmd_drain[3]),
    .rd_cmd_buffer(rd_cmd_buffer[3]),
    .rd_pull(rd_pull[3]),
    .rd_valid(rd_valid[3]),
    .rd_data(rd_data[3]),
    .rd_last(rd_last[3]),
    .rd_bytes(rd_bytes[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_chain[3]),
    .scan_out(scan_chain[4])
  );

  mpre_pass u_pass4 (
    .clk(clk),
    .rst_n(pass_rst_n[4]),
    .cfg_offset(3'd4),
    .bc_valid(bc_valid[4]),
    .bc_data(bc_data[4]),
    .bc_room(bc_room[4]),
    .res_valid(res_valid[4]),
    .res_data(res_data[4]),
    .rd_cmd_valid(rd_cmd_valid[4]),
    .rd_cmd_drain(rd_cmd_drain[4]),
    .rd_cmd_buffer(rd_cmd_buffer[4]),
    .rd_pull(rd_pull[4]),
    .rd_valid(rd_valid[4]),
    .rd_data(rd_data[4]),
    .rd_last(rd_last[4]),
    .rd_bytes(rd_bytes[4]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_chain[4]),
    .scan_out(scan_chain[5])
  );

  mpre_pass u_pass5 (
    .clk(clk),
    .rst_n(pass_rst_n[5]),
    .cfg_offset(3'd5),
    .bc_valid(bc_valid[5]),
    .bc_data(bc_data[5]),
    .bc_room(bc_room[5]),
    .res_valid(res_valid[5]),
    .res_data(res_data[5]),
    .rd_cmd_valid(rd_cmd_valid[5]),
    .rd_cmd_drain(rd_cmd_drain[5]),
    .rd_cmd_buffer(rd_cmd_buffer[5]),
    .rd_pull(rd_pull[5]),
    .rd_valid(rd_valid[5]),
    .rd_data(rd_data[5]),
    .rd_last(rd_last[5]),
    .rd_bytes(rd_bytes[5]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_chain[5]),
    .scan_out(scan_chain[6])
  );

  mpre_pass u_pass6 (
    .clk(clk),
    .rst_n(pass_rst_n[6]),
    .cfg_offset(3'd6),
    .bc_valid(bc_valid[6]),
    .bc_data(bc_data[6]),
    .bc_room(bc_room[6]),
    .res_valid(res_valid[6]),
    .res_data(res_data[6]),
    .rd_cmd_valid(rd_cmd_valid[6]),
    .rd_cmd_drain(rd_cmd_drain[6]),
    .rd_cmd_buffer(rd_cmd_buffer[6]),
    .rd_pull(rd_pull[6]),
    .rd_valid(rd_valid[6]),
    .rd_data(rd_data[6]),
    .rd_last(rd_last[6]),
    .rd_bytes(rd_bytes[6]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_chain[6]),
    .scan_out(scan_chain[7])
  );

  mpre_pass u_pass7 (
    .clk(clk),
    .rst_n(pass_rst_n[7]),
    .cfg_offset(3'd7),
    .bc_valid(bc_valid[7]),
    .bc_data(bc_data[7]),
    .bc_room(bc_room[7]),
    .res_valid(res_valid[7]),
    .res_data(res_data[7]),
    .rd_cmd_valid(rd_cmd_valid[7]),
    .rd_cmd_drain(rd_cmd_drain[7]),
    .rd_cmd_buffer(rd_cmd_buffer[7]),
    .rd_pull(rd_pull[7]),
    .rd_valid(rd_valid[7]),
    .rd_data(rd_data[7]),
    .rd_last(rd_last[7]),
    .rd_bytes(rd_bytes[7]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_chain[7]),
    .scan_out(scan_chain[8])
  );

  assign scan_out = scan_chain[8];

endmodule
