// Reset from unknown state testbench

module four_state_tb;

  parameter bit TOP_LEVEL = 1'b0;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int LITE_RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 256;

  localparam int OUTPUTS = TOP_LEVEL ? 9 : 4;
  localparam logic [8:0] LITE_OUTPUTS = TOP_LEVEL ? 9'h1f0 : 9'h000;

  logic clk;
  logic clk_lite;
  logic rst_n;
  logic rst_lite_n;
  logic skip_reset;
  logic core_checking;
  logic lite_checking;
  logic [8:0] unknown;
  string output_names [9];
  int reported [9];
  int core_cycle;
  int unknowns;
  int samples;

  // Run clk at 1.25 ns and clk_lite at half its rate, rising with every other clk rising edge
  initial begin
    clk = 1'b0;
    clk_lite = 1'b0;
    core_cycle = 0;
    forever begin
      #625ps;
      clk = 1'b1;
      clk_lite = ~clk_lite;
      core_cycle++;
      #625ps;
      clk = 1'b0;
    end
  end

  if (TOP_LEVEL) begin : g_top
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
    logic [7:0] scan_out;

    inlet_mpre u_dut (
      .clk(clk),
      .clk_lite(clk_lite),
      .rst_n(rst_n),
      .rst_lite_n(rst_lite_n),
      .rec_tvalid(1'b0),
      .rec_tready(rec_tready),
      .rec_tdata(128'd0),
      .rec_tlast(1'b0),
      .bs_tvalid(bs_tvalid),
      .bs_tready(1'b1),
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
      .lite_bready(1'b1),
      .lite_bresp(lite_bresp),
      .lite_arvalid(1'b0),
      .lite_arready(lite_arready),
      .lite_araddr(8'd0),
      .lite_arprot(3'd0),
      .lite_rvalid(lite_rvalid),
      .lite_rready(1'b1),
      .lite_rdata(lite_rdata),
      .lite_rresp(lite_rresp),
      .scan_en(1'b0),
      .test_mode(1'b0),
      .scan_in(8'd0),
      .scan_out(scan_out)
    );

    // Name the checked outputs, core first
    initial output_names = '{"rec_tready", "bs_tvalid", "bs_tlast", "bs_tkeep", "lite_awready", "lite_wready",
                             "lite_bvalid", "lite_arready", "lite_rvalid"};

    assign unknown[0] = $isunknown(rec_tready);
    assign unknown[1] = $isunknown(bs_tvalid);
    assign unknown[2] = $isunknown(bs_tlast);
    assign unknown[3] = $isunknown(bs_tkeep);
    assign unknown[4] = $isunknown(lite_awready);
    assign unknown[5] = $isunknown(lite_wready);
    assign unknown[6] = $isunknown(lite_bvalid);
    assign unknown[7] = $isunknown(lite_arready);
    assign unknown[8] = $isunknown(lite_rvalid);
  end else begin : g_pass
    logic bc_room;
    logic res_valid;
    logic [37:0] res_data;
    logic rd_valid;
    logic [63:0] rd_data;
    logic rd_last;
    logic [2:0] rd_bytes;
    logic [7:0] scan_out;

    mpre_pass u_dut (
      .clk(clk),
      .rst_n(rst_n),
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
      .scan_en(1'b0),
      .test_mode(1'b0),
      .scan_in(8'd0),
      .scan_out(scan_out)
    );

    initial output_names = '{"bc_room", "res_valid", "rd_valid", "rd_last", "", "", "", "", ""};

    assign unknown[0] = $isunknown(bc_room);
    assign unknown[1] = $isunknown(res_valid);
    assign unknown[2] = $isunknown(rd_valid);
    assign unknown[3] = $isunknown(rd_last);
    assign unknown[8:4] = '0;
  end

  // Sample every checked output at each falling edge of clk once its domain is out of reset
  always @(negedge clk) begin
    for (int index = 0; index < OUTPUTS; index++) begin
      if (LITE_OUTPUTS[index] ? lite_checking : core_checking) begin
        samples++;
        if (unknown[index]) begin
          unknowns++;
          if (reported[index] == 0) begin
            $display("four_state: %s is X or Z in cycle %0d, the first time", output_names[index], core_cycle);
          end
          reported[index]++;
        end
      end
    end
  end

  initial begin
    string level;

    level = TOP_LEVEL ? "inlet_mpre" : "mpre_pass";

    // Take the broken run's plusarg, which holds rst_n high throughout
    skip_reset = $test$plusargs("skip_reset");
    core_checking = 1'b0;
    lite_checking = 1'b0;
    if (skip_reset) begin
      $display("four_state: +skip_reset given, so every register stays unknown and the run must fail");
    end

    // Drive the lite reset at its minimum length
    fork
      begin
        rst_lite_n = skip_reset;
        repeat (LITE_RESET_CYCLES) @(posedge clk_lite);
        @(negedge clk_lite);
        rst_lite_n = 1'b1;
        lite_checking = TOP_LEVEL;
      end
    join_none

    // Drive the core reset at its minimum length
    rst_n = skip_reset;
    $display("four_state: %s from unknown state, rst_n low for %0d clk cycles%s", level, CORE_RESET_CYCLES,
             TOP_LEVEL ? $sformatf(", rst_lite_n low for %0d clk_lite cycles", LITE_RESET_CYCLES) : "");
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_checking = 1'b1;
    $display("four_state: released at cycle %0d, checking %0d cycles with idle inputs", core_cycle, CHECK_CYCLES);

    repeat (CHECK_CYCLES) @(posedge clk);
    if (unknowns > 0) begin
      $fatal(1, "four_state: FAIL %s: %0d of %0d samples of control outputs were X or Z", level, unknowns, samples);
    end
    $display("four_state: PASS %s: %0d samples of control outputs, none X or Z", level, samples);
    $finish;
  end

endmodule
