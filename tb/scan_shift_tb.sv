// Scan shift testbench

module scan_shift_tb;

  import mpre_pkg::SCAN_CHAINS;

  parameter bit TOP_LEVEL = 1'b0;

  localparam time SHIFT_PERIOD = 10ns;
  localparam int EXTRA_BITS = 64;

  logic clk;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  int length [SCAN_CHAINS];
  int inversions [SCAN_CHAINS];
  int cycles;
  int compared [SCAN_CHAINS];
  int mismatches [SCAN_CHAINS];
  int unknown_early [SCAN_CHAINS];
  int first_known [SCAN_CHAINS];
  int unknown_late [SCAN_CHAINS];
  logic sent [SCAN_CHAINS][$];

  // Start high, so that the first sample and the first bit come before the first rising edge
  initial begin
    clk = 1'b1;
    forever #(SHIFT_PERIOD / 2) clk = ~clk;
  end

  // Hold every functional input idle
  if (TOP_LEVEL) begin : g_top
    logic clk_lite;
    logic rec_tready;
    logic bs_tvalid;
    logic [63:0] bs_tdata;
    logic [7:0] bs_tkeep;
    logic bs_tlast;
    logic lite_awready;
    logic lite_wready;
    logic lite_bvalid;
    logic [1:0] lite_bresp;
    logic lite_arready;
    logic lite_rvalid;
    logic [31:0] lite_rdata;
    logic [1:0] lite_rresp;

    // Run clk_lite at the shift period too, in phase with clk
    assign clk_lite = clk;

    inlet_mpre u_dut (
      .clk(clk),
      .clk_lite(clk_lite),
      .rst_n(1'b1),
      .rst_lite_n(1'b1),
      .rec_tvalid(1'b0),
      .rec_tready(rec_tready),
      .rec_tdata(128'd0),
      .rec_tlast(1'b0),
      .bs_tvalid(bs_tvalid),
      .bs_tready(1'b0),
      .bs_tdata(bs_tdata),
      .bs_tkeep(bs_tkeep),
      .bs_tlast(bs_tlast),
      .lite_awvalid(1'b0),
      .lite_awready(lite_awready),
      .lite_awaddr(8'd0),
      .lite_awprot(3'd0),
      .lite_wvalid(1'b0),
      .lite_wready(lite_wready),
      .lite_wdata(32'd0),
      .lite_wstrb(4'd0),
      .lite_bvalid(lite_bvalid),
      .lite_bready(1'b0),
      .lite_bresp(lite_bresp),
      .lite_arvalid(1'b0),
      .lite_arready(lite_arready),
      .lite_araddr(8'd0),
      .lite_arprot(3'd0),
      .lite_rvalid(lite_rvalid),
      .lite_rready(1'b0),
      .lite_rdata(lite_rdata),
      .lite_rresp(lite_rresp),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .scan_in(scan_in),
      .scan_out(scan_out)
    );
  end else begin : g_pass
    logic bc_room;
    logic res_valid;
    logic [37:0] res_data;
    logic rd_valid;
    logic [63:0] rd_data;
    logic rd_last;
    logic [2:0] rd_bytes;

    mpre_pass u_dut (
      .clk(clk),
      .rst_n(1'b1),
      .cfg_offset(3'd0),
      .bc_valid(1'b0),
      .bc_data(64'd0),
      .bc_room(bc_room),
      .res_valid(res_valid),
      .res_data(res_data),
      .rd_cmd_valid(1'b0),
      .rd_cmd_drain(1'b0),
      .rd_cmd_buffer(1'b0),
      .rd_pull(1'b0),
      .rd_valid(rd_valid),
      .rd_data(rd_data),
      .rd_last(rd_last),
      .rd_bytes(rd_bytes),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .scan_in(scan_in),
      .scan_out(scan_out)
    );
  end

  initial begin
    int longest;
    int failed;
    string level;

    level = TOP_LEVEL ? "inlet_mpre" : "mpre_pass";

    // Read the traced chains
    longest = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("scan_length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "scan_shift: no +scan_length%0d, the traced chains are missing", chain);
      end
      if (!$value$plusargs($sformatf("scan_inversions%0d=%%d", chain), inversions[chain])) begin
        $fatal(1, "scan_shift: no +scan_inversions%0d, the traced chains are missing", chain);
      end
      if (length[chain] < 1) begin
        $fatal(1, "scan_shift: chain %0d has length %0d", chain, length[chain]);
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
      first_known[chain] = -1;
    end

    // Shift long enough that every chain passes more bits than it holds
    cycles = 2 * longest + EXTRA_BITS;
    $display("scan_shift: %s, %0d chains, longest %0d, shifting %0d cycles of %0d ns",
             level, SCAN_CHAINS, longest, cycles, int'(SHIFT_PERIOD / 1ns));

    // Sample scan_out and drive the next bit at each falling edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        if (cycle < length[chain]) begin
          if ($isunknown(scan_out[chain])) begin
            unknown_early[chain]++;
          end else if (first_known[chain] < 0) begin
            first_known[chain] = cycle;
          end
        end else if ($isunknown(scan_out[chain])) begin
          unknown_late[chain]++;
          if (unknown_late[chain] == 1) begin
            $display("scan_shift: chain %0d: X at scan_out in cycle %0d, after the chain was flushed", chain, cycle);
          end
        end else begin
          if (first_known[chain] < 0) begin
            first_known[chain] = cycle;
          end
          compared[chain]++;
          if (scan_out[chain] !== (sent[chain][cycle - length[chain]] ^ inversions[chain][0])) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) begin
              $display("scan_shift: chain %0d: cycle %0d gave %b for bit %0d", chain, cycle, scan_out[chain],
                       cycle - length[chain]);
            end
          end
        end
        sent[chain].push_back(1'($urandom));
        scan_in[chain] = sent[chain][cycle];
      end
      if (cycle > 0 && cycle % 1000 == 0) begin
        $display("scan_shift: cycle %0d of %0d", cycle, cycles);
      end
    end

    // Report each chain
    failed = 0;
    $display("scan_shift: chain  length  inversions  compared  mismatches  X after flush  first known");
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      $display("scan_shift: %5d  %6d  %10d  %8d  %10d  %13d  %11d", chain, length[chain], inversions[chain],
               compared[chain], mismatches[chain], unknown_late[chain], first_known[chain]);
      if (mismatches[chain] > 0 || unknown_late[chain] > 0 || compared[chain] == 0) begin
        failed++;
      end
    end
    $display("scan_shift: scan_out was X in the first cycles until each chain was flushed: %0d of %0d samples",
             unknown_early.sum(), length.sum());
    if (failed > 0) begin
      $fatal(1, "scan_shift: FAIL %s: %0d of %0d chains lost or changed bits", level, failed, SCAN_CHAINS);
    end
    $display("scan_shift: PASS %s: %0d bits through %0d chains without a mismatch", level, compared.sum(),
             SCAN_CHAINS);
    $finish;
  end

endmodule
