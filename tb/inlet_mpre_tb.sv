// INLET-MPRE top-level testbench

module inlet_mpre_tb;

  import mpre_pkg::BYPASS_BINS;
  import mpre_tb_pkg::*;

  // Name the registers
  localparam logic [7:0] REG_VERSION = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_SLICES_IN = 8'h0c;
  localparam logic [7:0] REG_SLICES_OUT = 8'h10;
  localparam logic [7:0] REG_LAST_DESCRIPTOR = 8'h14;
  localparam logic [7:0] REG_COUNTER_CLEAR = 8'h18;

  localparam logic [31:0] VERSION_VALUE = {16'd1, 8'd8, 8'(BYPASS_BINS)};
  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  // Set reset lengths in their own clock cycles, the event margin in clk cycles
  localparam int CORE_RESET_CYCLES = 16;
  localparam int LITE_RESET_CYCLES = 4;
  localparam int CORE_READY_CYCLES = 7;
  localparam int EVENT_MARGIN = 24;
  localparam int NEVER = 32'h7fff_ffff;

  // Name the write channel orders
  localparam int TOGETHER = 0;
  localparam int ADDRESS_FIRST = 1;
  localparam int DATA_FIRST = 2;

  // Name the output ready policies
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;
  localparam int READY_CHAOS = 3;
  localparam int READY_BURSTS = 4;

  logic         clk = 1'b0;
  logic         clk_lite = 1'b0;
  logic         rst_n;
  logic         rst_lite_n;
  logic         rec_tvalid;
  logic         rec_tready;
  logic [127:0] rec_tdata;
  logic         rec_tlast;
  logic         bs_tvalid;
  logic         bs_tready;
  logic [63:0]  bs_tdata;
  logic [7:0]   bs_tkeep;
  logic         bs_tlast;
  logic         lite_awvalid;
  logic         lite_awready;
  logic [7:0]   lite_awaddr;
  logic [2:0]   lite_awprot;
  logic         lite_wvalid;
  logic         lite_wready;
  logic [31:0]  lite_wdata;
  logic [3:0]   lite_wstrb;
  logic         lite_bvalid;
  logic         lite_bready;
  logic [1:0]   lite_bresp;
  logic         lite_arvalid;
  logic         lite_arready;
  logic [7:0]   lite_araddr;
  logic [2:0]   lite_arprot;
  logic         lite_rvalid;
  logic         lite_rready;
  logic [31:0]  lite_rdata;
  logic [1:0]   lite_rresp;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  inlet_mpre dut (
    .clk          (clk),
    .clk_lite     (clk_lite),
    .rst_n        (rst_n),
    .rst_lite_n   (rst_lite_n),
    .rec_tvalid   (rec_tvalid),
    .rec_tready   (rec_tready),
    .rec_tdata    (rec_tdata),
    .rec_tlast    (rec_tlast),
    .bs_tvalid    (bs_tvalid),
    .bs_tready    (bs_tready),
    .bs_tdata     (bs_tdata),
    .bs_tkeep     (bs_tkeep),
    .bs_tlast     (bs_tlast),
    .lite_awvalid (lite_awvalid),
    .lite_awready (lite_awready),
    .lite_awaddr  (lite_awaddr),
    .lite_awprot  (lite_awprot),
    .lite_wvalid  (lite_wvalid),
    .lite_wready  (lite_wready),
    .lite_wdata   (lite_wdata),
    .lite_wstrb   (lite_wstrb),
    .lite_bvalid  (lite_bvalid),
    .lite_bready  (lite_bready),
    .lite_bresp   (lite_bresp),
    .lite_arvalid (lite_arvalid),
    .lite_arready (lite_arready),
    .lite_araddr  (lite_araddr),
    .lite_arprot  (lite_arprot),
    .lite_rvalid  (lite_rvalid),
    .lite_rready  (lite_rready),
    .lite_rdata   (lite_rdata),
    .lite_rresp   (lite_rresp),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Generate the clocks

  real        period_ns = 1.25;
  realtime    half_period;
  realtime    quarter_period;
  bit         clocks_running = 0;
  logic [2:0] core_history = '1;
  logic [6:0] gate_history = '1;
  logic [2:0] lite_history = '1;

  // Turn off the zero-delay lint here because the delays come from the period plusarg.
  /* verilator lint_off ZERODLY */
  initial begin : clock_generator
    realtime start;
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0)
      period_ns = 1.25;
    half_period = period_ns * 0.5 * 1ns;
    quarter_period = period_ns * 0.25 * 1ns;

    // Fall back to whole time units where the precision cannot hold a quarter period.
    start = $realtime;
    #(quarter_period);
    if ($realtime - start < quarter_period * 0.75 || $realtime - start > quarter_period * 1.25) begin
      quarter_period = 1;
      half_period = 2;
      $display("NOTE time precision too coarse for a %0.3f ns period, clocks run at 4 time units", period_ns);
    end
    clocks_running = 1'b1;

    // Toggle clk_lite on every clk rising edge
    forever begin
      #(half_period);
      clk = 1'b1;
      clk_lite = ~clk_lite;
      #(half_period);
      clk = 1'b0;
    end
  end
  /* verilator lint_on ZERODLY */

  // Hold the bench state

  // Tag each record beat
  int  record_slice = 0;
  int  record_index = 0;
  int  record_burst = 0;
  bit  record_timed = 0;

  // Replace one record's type with an unknown one, and leave that slice's output unchecked
  bit  record_unchecked = 0;
  int  corrupt_record = -1;
  int  open_error_event = -1;

  // Report each edge to the drivers
  bit  record_fire = 0;
  bit  lite_aw_fire = 0;
  bit  lite_w_fire = 0;
  bit  lite_b_fire = 0;
  bit  lite_ar_fire = 0;
  bit  lite_r_fire = 0;
  logic [1:0]  captured_bresp;
  logic [1:0]  captured_rresp;
  logic [31:0] captured_rdata;
  int  lite_aw_cycle = 0;
  int  lite_w_cycle = 0;
  int  lite_ar_cycle = 0;

  // Track the resets
  bit  core_reset_done = 0;
  bit  lite_reset_done = 0;
  bit  core_live = 0;
  bit  core_live_before = 0;
  bit  lite_live = 0;
  bit  lite_live_before = 0;
  bit  core_abort = 0;
  bit  lite_abort = 0;
  int  lite_cycle = 0;
  int  core_resets = 0;
  int  lite_resets = 0;

  // Set the stimulus policy
  int  gap_percent = 0;
  int  ready_mode = 0;
  int  ready_low_percent = 30;
  int  ready_hold = 0;
  bit  ready_level = 1'b1;
  int  watchdog_cycles = 20000;
  bit  verbose_intervals = 0;
  bit  randomize_inputs = 0;
  bit  sender_busy = 0;
  bit  enable_hold = 0;

  // Queue the slices due out
  typedef struct {
    int     slice;
    int     burst;
    bit     timed;
    int     in_cycle;
    int     event_index;
    bit     unchecked;
  } pending_t;

  pending_t expected[$];

  // Follow the slice in output
  bit          out_active = 0;
  bit          out_unexpected = 0;
  bit          out_mismatch = 0;
  pending_t    out_slice;
  int          out_position = 0;
  logic [63:0] out_data[$];
  logic [7:0]  out_keep[$];

  // Time the descriptors
  bit     previous_valid = 0;
  int     previous_burst = 0;
  bit     previous_timed = 0;
  int     previous_beats = 0;
  int     previous_cycle = 0;
  bit     ready_dropped = 0;
  int     descriptor_delay = 0;
  int     max_overrun = 0;
  int     max_target_gap = -1000000;
  int     slices_over_target = 0;
  int     timed_intervals = 0;
  int     slices_out_total = 0;

  // Log the register events, in clk cycles
  typedef struct {
    int          early;
    int          late;
    bit          certain;
    logic [31:0] low;
    int          status;
  } event_t;

  event_t in_events[$];
  event_t out_events[$];
  event_t descriptor_events[$];
  event_t record_error_events[$];
  int     counter_zero_low[2] = '{default: 0};
  int     counter_zero_high[2] = '{default: 0};
  int     status_zero_low[3] = '{default: 0};
  int     status_zero_high[3] = '{default: 0};
  int     descriptor_zero_low = 0;
  int     descriptor_zero_high = 0;
  bit     ctrl_enable = 1'b1;

  // Monitor the core ports
  logic         previous_bs_tvalid;
  logic         previous_bs_tready;
  logic [63:0]  previous_bs_tdata;
  logic [7:0]   previous_bs_tkeep;
  logic         previous_bs_tlast;

  // Mark events just before a core reset as possibly lost
  function automatic void core_reset_events();
    for (int i = 0; i < in_events.size(); i++)
      if (in_events[i].late >= cycle - CORE_RESET_CYCLES)
        in_events[i].certain = 1'b0;
    for (int i = 0; i < out_events.size(); i++)
      if (out_events[i].late >= cycle - CORE_RESET_CYCLES)
        out_events[i].certain = 1'b0;
    for (int i = 0; i < descriptor_events.size(); i++)
      if (descriptor_events[i].late >= cycle - CORE_RESET_CYCLES)
        descriptor_events[i].certain = 1'b0;
    for (int i = 0; i < record_error_events.size(); i++)
      if (record_error_events[i].late >= cycle - CORE_RESET_CYCLES)
        record_error_events[i].certain = 1'b0;
  endfunction

  function automatic void start_output_slice();
    descriptor_t d;
    int          interval;
    int          bound;

    out_slice = expected.pop_front();
    out_active = 1'b1;

    // Take a malformed slice's descriptor as it comes, for the register checks
    if (out_slice.unchecked) begin
      descriptor_events[out_slice.event_index].low = bs_tdata[31:0];
      descriptor_events[out_slice.event_index].status = int'(bs_tdata[23:22]);
    end
    out_mismatch = 1'b0;
    out_position = 0;
    out_data.delete();
    out_keep.delete();

    // Check the interval since the last descriptor
    d = decode_descriptor(bs_tdata);
    if (previous_valid && out_slice.timed && previous_timed && out_slice.burst == previous_burst
        && !ready_dropped) begin
      interval = int'(cycle - previous_cycle);
      bound = coding_bound(out_slice.slice);
      if (interval - bound > max_overrun)
        max_overrun = interval - bound;
      if (previous_beats + 4 > bound)
        bound = previous_beats + 4;
      timed_intervals++;
      if (verbose_intervals)
        $display("INTERVAL slice %s interval %0d beats %0d coding bound %0d bound %0d",
                 slice_name(out_slice.slice), interval, slices[out_slice.slice].beats,
                 coding_bound(out_slice.slice), bound);
      if (interval > bound)
        fail($sformatf("slice %s: descriptor interval %0d cycles over the bound of %0d",
                       slice_name(out_slice.slice), interval, bound));
    end else if (verbose_intervals) begin
      $display("INTERVAL slice %s untimed beats %0d", slice_name(out_slice.slice), slices[out_slice.slice].beats);
    end
    descriptor_delay = cycle - out_slice.in_cycle;
    previous_valid = 1'b1;
    previous_burst = out_slice.burst;
    previous_timed = out_slice.timed;
    previous_cycle = cycle;
    previous_beats = slices[out_slice.slice].beats;
    ready_dropped = 1'b0;

    // Track the target gap
    if (d.target - (d.size + 3 * d.pad) > max_target_gap && d.status != 2)
      max_target_gap = d.target - (d.size + 3 * d.pad);
    if (d.status != 0 || d.size + 3 * d.pad > d.target)
      slices_over_target++;
  endfunction

  function automatic void output_beat();
    int    slice = out_slice.slice;
    beat_t want;

    out_data.push_back(bs_tdata);
    out_keep.push_back(bs_tkeep);
    if (!out_slice.unchecked && out_position < slices[slice].beats) begin
      want = beats[slices[slice].first_beat + out_position];
      if (!out_mismatch && (bs_tdata !== want.data || bs_tkeep !== want.keep || bs_tlast !== want.last)) begin
        out_mismatch = 1'b1;
        fail($sformatf("slice %s beat %0d: got last %b keep %02h data %016h, expected last %b keep %02h data %016h",
                       slice_name(slice), out_position, bs_tlast, bs_tkeep, bs_tdata, want.last, want.keep,
                       want.data));
      end
    end else if (!out_slice.unchecked && out_position == slices[slice].beats) begin
      fail($sformatf("slice %s: beat %0d past the expected %0d without tlast", slice_name(slice),
                     out_position, slices[slice].beats));
    end
    out_position++;

    if (bs_tlast === 1'b1) begin
      out_active = 1'b0;
      if (out_slice.unchecked) begin
        if (open_error_event >= 0)
          record_error_events[open_error_event].late = cycle;
        open_error_event = -1;
      end else begin
        check_slice_rules(slice, out_data, out_keep);
      end
      descriptor_events[out_slice.event_index].late = cycle;
      out_events.push_back('{early: cycle, late: cycle, certain: 1'b1, low: '0, status: 0});
      slices_out_total++;
    end
  endfunction

  function automatic void record_beat();
    int     slice = record_slice;
    int in_cycle = cycle;

    // Complete the slice at its own last record, even with records appended past 512
    if (record_index == slices[slice].records - 1) begin
      event_t   descriptor_event;
      pending_t entry;
      descriptor_event.early = cycle;
      descriptor_event.late = NEVER;
      descriptor_event.certain = 1'b1;
      descriptor_event.low = beats[slices[slice].first_beat].data[31:0];
      descriptor_event.status = slices[slice].status;
      descriptor_events.push_back(descriptor_event);
      entry.slice = slice;
      entry.burst = record_burst;
      entry.timed = record_timed;
      entry.in_cycle = in_cycle;
      entry.event_index = descriptor_events.size() - 1;
      entry.unchecked = record_unchecked;
      expected.push_back(entry);
    end

    // The flag may rise as late as the malformed slice's descriptor
    if (record_unchecked && record_index == corrupt_record) begin
      record_error_events.push_back('{early: cycle, late: NEVER, certain: 1'b1, low: '0, status: 0});
      open_error_event = record_error_events.size() - 1;
    end
    if (enable_hold && record_index == 0)
      fail($sformatf("header of slice %s accepted while ENABLE is 0", slice_name(slice)));
    if (record_index == 512)
      record_error_events.push_back('{early: cycle, late: cycle, certain: 1'b1, low: '0, status: 0});
    if (rec_tlast === 1'b1) begin
      int first = (record_index >= slices[slice].records) ? cycle - (record_index - slices[slice].records + 1) : cycle;
      in_events.push_back('{early: first, late: cycle, certain: 1'b1, low: '0, status: 0});
    end
  endfunction

  // Sample the outputs a quarter period after each edge
  logic        early_rec_tready;
  logic        early_bs_tvalid;
  logic [63:0] early_bs_tdata;
  bit          early_sampled = 0;

  /* verilator lint_off ZERODLY */
  always @(posedge clk) begin : early_sample
    #(quarter_period);
    early_rec_tready = rec_tready;
    early_bs_tvalid = bs_tvalid;
    early_bs_tdata = bs_tdata;
    early_sampled = 1'b1;
  end
  /* verilator lint_on ZERODLY */

  always @(posedge clk) begin : core_monitor
    cycle++;
    core_history = {core_history[1:0], rst_n};
    if (core_history[1:0] == 2'b00)
      core_reset_done = 1'b1;
    core_live_before = core_live;
    core_live = core_reset_done && core_history == 3'b111;

    // Check the port gating in reset
    gate_history = {gate_history[5:0], rst_n};
    if (gate_history[6] === 1'b0) begin
      if (rec_tready !== 1'b0)
        fail($sformatf("rec_tready is %b while the core reset holds the ports", rec_tready));
      if (bs_tvalid !== 1'b0)
        fail($sformatf("bs_tvalid is %b while the core reset holds the ports", bs_tvalid));
    end

    // Drop the slices in flight at a core reset
    if (core_history[0] !== 1'b1) begin
      if (core_history[1] === 1'b1) begin
        core_resets++;
        core_reset_events();
        for (int i = 0; i < expected.size(); i++)
          descriptor_events[expected[i].event_index].certain = 1'b0;
        if (out_active)
          descriptor_events[out_slice.event_index].certain = 1'b0;
      end
      core_abort = 1'b1;
      expected.delete();
      out_active = 1'b0;
      out_unexpected = 1'b0;
      previous_valid = 1'b0;
    end

    record_fire = rec_tvalid === 1'b1 && rec_tready === 1'b1;

    if (core_live) begin
      // Check for unknown outputs
      if ($isunknown(rec_tready) || $isunknown(bs_tvalid))
        fail($sformatf("unknown handshake output: rec_tready %b bs_tvalid %b", rec_tready, bs_tvalid));
      if (bs_tvalid === 1'b1 && ($isunknown(bs_tdata) || $isunknown(bs_tkeep) || $isunknown(bs_tlast)))
        fail("unknown bs_tdata, bs_tkeep or bs_tlast while bs_tvalid is high");

      // Catch outputs that follow the inputs
      if (core_live_before && early_sampled) begin
        assert (rec_tready === early_rec_tready)
        else fail("rec_tready changed late in the cycle, after the bench inputs moved");
        assert (bs_tvalid === early_bs_tvalid && (bs_tvalid !== 1'b1 || bs_tdata === early_bs_tdata))
        else fail("bs_tvalid or bs_tdata changed late in the cycle, after the bench inputs moved");
      end

      // Check that a waiting beat holds
      if (core_live_before && previous_bs_tvalid === 1'b1 && previous_bs_tready !== 1'b1) begin
        assert (bs_tvalid === 1'b1)
        else fail("bs_tvalid fell before its beat transferred");
        assert (bs_tvalid !== 1'b1 || (bs_tdata === previous_bs_tdata && bs_tkeep === previous_bs_tkeep
                                       && bs_tlast === previous_bs_tlast))
        else fail("bs_tdata, bs_tkeep or bs_tlast changed while the beat waited for bs_tready");
      end

      if (bs_tready !== 1'b1)
        ready_dropped = 1'b1;

      if (record_fire)
        record_beat();

      // Compare output beats in slice order
      if (bs_tvalid === 1'b1 && bs_tready === 1'b1) begin
        if (!out_active && !out_unexpected) begin
          if (expected.size() == 0) begin
            fail($sformatf("output beat %016h with no slice expected", bs_tdata));
            out_unexpected = 1'b1;
          end else begin
            start_output_slice();
          end
        end
        if (out_active)
          output_beat();
        else if (out_unexpected && bs_tlast === 1'b1)
          out_unexpected = 1'b0;
      end
    end

    previous_bs_tvalid = bs_tvalid;
    previous_bs_tready = bs_tready;
    previous_bs_tdata = bs_tdata;
    previous_bs_tkeep = bs_tkeep;
    previous_bs_tlast = bs_tlast;

    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      finish_run();
    end
  end

  // Monitor the AXI4-Lite port

  bit          write_address_open = 0;
  bit          write_data_open = 0;
  bit          read_open = 0;
  bit          response_due = 0;
  bit          read_data_due = 0;
  logic        previous_bvalid;
  logic        previous_bready;
  logic [1:0]  previous_bresp;
  logic        previous_rvalid;
  logic        previous_rready;
  logic [31:0] previous_rdata;
  logic [1:0]  previous_rresp;

  always @(posedge clk_lite) begin : lite_monitor
    lite_cycle++;
    lite_history = {lite_history[1:0], rst_lite_n};
    if (lite_history[1:0] == 2'b00)
      lite_reset_done = 1'b1;
    lite_live_before = lite_live;
    lite_live = lite_reset_done && lite_history == 3'b111;

    // Check the port gating in reset
    if (lite_history[2] === 1'b0) begin
      if (lite_awready !== 1'b0 || lite_wready !== 1'b0 || lite_arready !== 1'b0)
        fail($sformatf("AXI4-Lite ready outputs %b%b%b while the AXI4-Lite reset holds them",
                       lite_awready, lite_wready, lite_arready));
      if (lite_bvalid !== 1'b0 || lite_rvalid !== 1'b0)
        fail($sformatf("lite_bvalid %b lite_rvalid %b while the AXI4-Lite reset holds them", lite_bvalid,
                       lite_rvalid));
    end

    // Drop open transactions at an AXI4-Lite reset
    if (lite_history[0] !== 1'b1) begin
      if (lite_history[1] === 1'b1) begin
        lite_resets++;
      end
      lite_abort = 1'b1;
      write_address_open = 1'b0;
      write_data_open = 1'b0;
      read_open = 1'b0;
      response_due = 1'b0;
      read_data_due = 1'b0;
    end

    lite_aw_fire = lite_live && lite_awvalid === 1'b1 && lite_awready === 1'b1;
    lite_w_fire = lite_live && lite_wvalid === 1'b1 && lite_wready === 1'b1;
    lite_b_fire = lite_live && lite_bvalid === 1'b1 && lite_bready === 1'b1;
    lite_ar_fire = lite_live && lite_arvalid === 1'b1 && lite_arready === 1'b1;
    lite_r_fire = lite_live && lite_rvalid === 1'b1 && lite_rready === 1'b1;

    if (lite_live) begin
      if ($isunknown({lite_awready, lite_wready, lite_bvalid, lite_arready, lite_rvalid}))
        fail("unknown AXI4-Lite handshake output");
      if (lite_bvalid === 1'b1 && $isunknown(lite_bresp))
        fail("unknown lite_bresp while lite_bvalid is high");
      if (lite_rvalid === 1'b1 && ($isunknown(lite_rdata) || $isunknown(lite_rresp)))
        fail("unknown lite_rdata or lite_rresp while lite_rvalid is high");

      // Check that waiting responses hold
      if (lite_live_before && previous_bvalid === 1'b1 && previous_bready !== 1'b1)
        assert (lite_bvalid === 1'b1 && lite_bresp === previous_bresp)
        else fail("write response dropped or changed before lite_bready");
      if (lite_live_before && previous_rvalid === 1'b1 && previous_rready !== 1'b1)
        assert (lite_rvalid === 1'b1 && lite_rdata === previous_rdata && lite_rresp === previous_rresp)
        else fail("read data dropped or changed before lite_rready");

      // Check the meeting rules and response timing
      if (write_address_open && lite_awready === 1'b1)
        fail("lite_awready high before the open write's response transferred");
      if (write_data_open && lite_wready === 1'b1)
        fail("lite_wready high before the open write's response transferred");
      if (read_open && lite_arready === 1'b1)
        fail("lite_arready high before the open read's data transferred");
      if (lite_bvalid === 1'b1 && !(write_address_open && write_data_open))
        fail("lite_bvalid high with no write accepted");
      if (lite_rvalid === 1'b1 && !read_open)
        fail("lite_rvalid high with no read accepted");
      if (response_due && lite_bvalid !== 1'b1)
        fail("lite_bvalid not high in the cycle after the write was accepted");
      if (read_data_due && lite_rvalid !== 1'b1)
        fail("lite_rvalid not high in the cycle after the read address was accepted");
      response_due = 1'b0;
      read_data_due = 1'b0;

      if (lite_b_fire) begin
        write_address_open = 1'b0;
        write_data_open = 1'b0;
        captured_bresp = lite_bresp;
      end
      if (lite_aw_fire) begin
        write_address_open = 1'b1;
        lite_aw_cycle = cycle;
      end
      if (lite_w_fire) begin
        write_data_open = 1'b1;
        lite_w_cycle = cycle;
      end
      if ((lite_aw_fire || lite_w_fire) && write_address_open && write_data_open)
        response_due = 1'b1;
      if (lite_r_fire) begin
        read_open = 1'b0;
        captured_rdata = lite_rdata;
        captured_rresp = lite_rresp;
      end
      if (lite_ar_fire) begin
        read_open = 1'b1;
        read_data_due = 1'b1;
        lite_ar_cycle = cycle;
      end
    end

    previous_bvalid = lite_bvalid;
    previous_bready = lite_bready;
    previous_bresp = lite_bresp;
    previous_rvalid = lite_rvalid;
    previous_rready = lite_rready;
    previous_rdata = lite_rdata;
    previous_rresp = lite_rresp;
  end

  // Drive the output ready

  always @(negedge clk) begin : output_ready
    case (ready_mode)
      READY_HIGH: bs_tready = 1'b1;
      READY_RANDOM: bs_tready = !chance(ready_low_percent);
      READY_LOW: bs_tready = 1'b0;
      READY_BURSTS: begin
        // Hold ready low long enough for every pass to fill both buffers
        if (ready_hold == 0) begin
          ready_level = !ready_level;
          ready_hold = ready_level ? 20 + random_below(300) : 300 + random_below(1500);
        end
        ready_hold--;
        bs_tready = ready_level;
      end
      default: bs_tready = random32() % 2 == 0;
    endcase
  end

  // Randomize every bench-driven input
  always @(negedge clk) begin : input_noise
    if (randomize_inputs) begin
      rec_tvalid = random32() % 2 == 1;
      rec_tdata = random128();
      rec_tlast = random32() % 2 == 1;
      lite_awvalid = random32() % 2 == 1;
      lite_awaddr = 8'(random32());
      lite_awprot = 3'(random32());
      lite_wvalid = random32() % 2 == 1;
      lite_wdata = random32();
      lite_wstrb = 4'(random32());
      lite_bready = random32() % 2 == 1;
      lite_arvalid = random32() % 2 == 1;
      lite_araddr = 8'(random32());
      lite_arprot = 3'(random32());
      lite_rready = random32() % 2 == 1;
      scan_en = random32() % 2 == 1;
      test_mode = random32() % 2 == 1;
      scan_in = 8'(random32());
    end
  end

  task automatic idle_core_inputs();
    rec_tvalid = 1'b0;
    rec_tdata = '0;
    rec_tlast = 1'b0;
  endtask

  task automatic idle_lite_inputs();
    lite_awvalid = 1'b0;
    lite_awaddr = '0;
    lite_awprot = '0;
    lite_wvalid = 1'b0;
    lite_wdata = '0;
    lite_wstrb = '0;
    lite_bready = 1'b1;
    lite_arvalid = 1'b0;
    lite_araddr = '0;
    lite_arprot = '0;
    lite_rready = 1'b1;
  endtask

  task automatic idle_test_inputs();
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  endtask

  // Drive the record stream

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Offer one slice, with extra records appended that the block must drop
  task automatic send_slice(int slice, int burst, bit timed, int extra);
    int total = slices[slice].records + extra;
    int first = slices[slice].first_record;

    for (int r = 0; r < total; r++) begin
      while (gap_percent > 0 && chance(gap_percent)) begin
        rec_tvalid = 1'b0;
        rec_tdata = random128();
        rec_tlast = random32() % 2 == 1;
        @(negedge clk);
        if (core_abort)
          return;
      end
      rec_tvalid = 1'b1;
      if (r < slices[slice].records)
        rec_tdata = records[first + r].data;
      else
        rec_tdata = records[first + 1 + r % (slices[slice].records - 1)].data;
      if (record_unchecked && r == corrupt_record)
        rec_tdata[127:124] = 4'd7;
      rec_tlast = r == total - 1;
      record_slice = slice;
      record_index = r;
      record_burst = burst;
      record_timed = timed;
      do begin
        @(negedge clk);
        if (core_abort)
          return;
      end while (!record_fire);
    end
  endtask

  int burst_count = 0;

  task automatic send_slices(int list[$], bit timed);
    burst_count++;
    sender_busy = 1'b1;
    foreach (list[i]) begin
      send_slice(list[i], burst_count, timed && gap_percent == 0, 0);
      if (core_abort)
        break;
    end
    if (!core_abort)
      idle_core_inputs();
    sender_busy = 1'b0;
  endtask

  function automatic void case_slices(int case_id, int first, int count, ref int list[$]);
    if (case_id < 0)
      return;
    for (int i = first; i < case_count[case_id] && i < first + count; i++)
      list.push_back(case_first[case_id] + i);
  endfunction

  // Wait for every slice sent
  task automatic drain(int limit);
    int waited = 0;
    while ((sender_busy || expected.size() > 0 || out_active) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%0d slices still due after %0d cycles (sender busy %b, slice in output %b)",
                     expected.size() + (out_active ? 1 : 0), limit, sender_busy, out_active));
    wait_cycles(40);
  endtask

  // Drive the AXI4-Lite port

  localparam int LITE_TIMEOUT = 64;

  task automatic lite_tick();
    @(posedge clk_lite);
    @(negedge clk);
  endtask

  task automatic drop_lite_valids();
    lite_awvalid = 1'b0;
    lite_wvalid = 1'b0;
    lite_arvalid = 1'b0;
    lite_bready = 1'b1;
    lite_rready = 1'b1;
  endtask

  // Write with the channels in the given order
  task automatic lite_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            input int order, input int gap, input int response_delay,
                            output logic [1:0] response, output bit done);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    int gap_left = gap;
    int delay_left = response_delay;
    int waited = 0;

    done = 1'b0;
    response = 2'bxx;
    lite_awaddr = address;
    lite_awprot = 3'(random32());
    lite_wdata = data;
    lite_wstrb = strobe;
    lite_awvalid = order != DATA_FIRST;
    lite_wvalid = order != ADDRESS_FIRST;
    lite_bready = response_delay == 0;
    forever begin
      lite_tick();
      if (lite_abort) begin
        drop_lite_valids();
        return;
      end
      if (lite_aw_fire) begin
        address_done = 1'b1;
        lite_awvalid = 1'b0;
      end
      if (lite_w_fire) begin
        data_done = 1'b1;
        lite_wvalid = 1'b0;
      end
      if (lite_b_fire) begin
        response = captured_bresp;
        done = 1'b1;
        lite_bready = 1'b1;
        return;
      end

      // Offer the second channel after the gap
      if (order == ADDRESS_FIRST && address_done && !data_done && !lite_wvalid) begin
        if (gap_left == 0)
          lite_wvalid = 1'b1;
        else
          gap_left--;
      end
      if (order == DATA_FIRST && data_done && !address_done && !lite_awvalid) begin
        if (gap_left == 0)
          lite_awvalid = 1'b1;
        else
          gap_left--;
      end

      // Accept the response after its delay
      if (lite_bvalid === 1'b1 && !lite_bready) begin
        if (delay_left <= 1)
          lite_bready = 1'b1;
        else
          delay_left--;
      end
      if (++waited > LITE_TIMEOUT) begin
        fail($sformatf("write to %02h got no response in %0d cycles", address, LITE_TIMEOUT));
        drop_lite_valids();
        return;
      end
    end
  endtask

  task automatic lite_read(input logic [7:0] address, input int data_delay,
                           output logic [31:0] data, output logic [1:0] response, output bit done);
    int delay_left = data_delay;
    int waited = 0;

    done = 1'b0;
    data = 'x;
    response = 2'bxx;
    lite_araddr = address;
    lite_arprot = 3'(random32());
    lite_arvalid = 1'b1;
    lite_rready = data_delay == 0;
    forever begin
      lite_tick();
      if (lite_abort) begin
        drop_lite_valids();
        return;
      end
      if (lite_ar_fire)
        lite_arvalid = 1'b0;
      if (lite_r_fire) begin
        data = captured_rdata;
        response = captured_rresp;
        done = 1'b1;
        lite_rready = 1'b1;
        return;
      end
      if (lite_rvalid === 1'b1 && !lite_rready) begin
        if (delay_left <= 1)
          lite_rready = 1'b1;
        else
          delay_left--;
      end
      if (++waited > LITE_TIMEOUT) begin
        fail($sformatf("read of %02h got no data in %0d cycles", address, LITE_TIMEOUT));
        drop_lite_valids();
        return;
      end
    end
  endtask

  // Offer a read and a write in one cycle
  task automatic lite_read_write(input logic [7:0] read_address, input logic [7:0] write_address,
                                 input logic [31:0] data, input logic [3:0] strobe,
                                 output logic [31:0] read_data, output bit together,
                                 output int accept_cycle);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    bit write_done = 1'b0;
    bit data_back = 1'b0;
    int read_cycle = -1;
    int write_cycle = -1;
    int waited = 0;

    read_data = 'x;
    lite_araddr = read_address;
    lite_awaddr = write_address;
    lite_wdata = data;
    lite_wstrb = strobe;
    lite_arvalid = 1'b1;
    lite_awvalid = 1'b1;
    lite_wvalid = 1'b1;
    lite_bready = 1'b1;
    lite_rready = 1'b1;
    while (!(write_done && data_back)) begin
      lite_tick();
      if (lite_abort) begin
        drop_lite_valids();
        together = 1'b0;
        return;
      end
      if (lite_ar_fire) begin
        lite_arvalid = 1'b0;
        read_cycle = lite_ar_cycle;
      end
      if (lite_aw_fire) begin
        lite_awvalid = 1'b0;
        address_done = 1'b1;
      end
      if (lite_w_fire) begin
        lite_wvalid = 1'b0;
        data_done = 1'b1;
      end
      if ((lite_aw_fire || lite_w_fire) && address_done && data_done)
        write_cycle = lite_aw_cycle > lite_w_cycle ? lite_aw_cycle : lite_w_cycle;
      if (lite_r_fire) begin
        read_data = captured_rdata;
        data_back = 1'b1;
      end
      if (lite_b_fire) begin
        write_done = 1'b1;
        if (captured_bresp != RESP_OKAY)
          fail($sformatf("write to %02h answered %0d", write_address, captured_bresp));
      end
      if (++waited > LITE_TIMEOUT) begin
        fail("read and write offered together got no responses");
        drop_lite_valids();
        together = 1'b0;
        return;
      end
    end
    together = read_cycle == write_cycle;
    accept_cycle = read_cycle;
  endtask

  // Access a register, expecting OKAY
  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit         done;
    lite_read(address, random_below(3), data, response, done);
    if (done && response != RESP_OKAY)
      fail($sformatf("read of %02h answered %0d", address, response));
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [1:0] response;
    bit         done;
    lite_write(address, data, strobe, random_below(3), random_below(3), random_below(3), response, done);
    if (done && response != RESP_OKAY)
      fail($sformatf("write to %02h answered %0d", address, response));
    if (done)
      register_written(address, data, strobe, lite_aw_cycle > lite_w_cycle ? lite_aw_cycle : lite_w_cycle);
  endtask

  // Apply the bench's writes to the register model
  function automatic void register_written(logic [7:0] address, logic [31:0] data, logic [3:0] strobe,
                                           int at);
    if (!strobe[0])
      return;
    case (address)
      REG_CTRL: ctrl_enable = data[0];
      REG_STATUS:
        for (int b = 0; b < 3; b++)
          if (data[b]) begin
            status_zero_low[b] = at - EVENT_MARGIN;
            status_zero_high[b] = at + EVENT_MARGIN;
          end
      REG_COUNTER_CLEAR:
        for (int b = 0; b < 2; b++)
          if (data[b]) begin
            counter_zero_low[b] = at - EVENT_MARGIN;
            counter_zero_high[b] = at + EVENT_MARGIN;
          end
      default: ;
    endcase
  endfunction

  // Bound the registers from the events

  // An event may show once it can have happened after the zero point, and must show once settled
  function automatic bit event_possible(event_t e, int zero_low, int at);
    return e.late > zero_low && e.early <= at;
  endfunction

  function automatic bit event_certain(event_t e, int zero_high, int at);
    return e.certain && e.early > zero_high && e.late < at - EVENT_MARGIN;
  endfunction

  function automatic void counter_bounds(int which, int at, output int low, output int high);
    event_t log[$] = which == 0 ? in_events : out_events;
    low = 0;
    high = 0;
    foreach (log[i]) begin
      if (event_possible(log[i], counter_zero_low[which], at))
        high++;
      if (event_certain(log[i], counter_zero_high[which], at))
        low++;
    end
  endfunction

  function automatic void status_bounds(int at, output logic [2:0] certain, output logic [2:0] possible);
    certain = '0;
    possible = '0;
    foreach (descriptor_events[i]) begin
      for (int b = 0; b < 2; b++)
        if (descriptor_events[i].status == b + 1) begin
          if (event_possible(descriptor_events[i], status_zero_low[b], at))
            possible[b] = 1'b1;
          if (event_certain(descriptor_events[i], status_zero_high[b], at))
            certain[b] = 1'b1;
        end
    end
    foreach (record_error_events[i]) begin
      if (event_possible(record_error_events[i], status_zero_low[2], at))
        possible[2] = 1'b1;
      if (event_certain(record_error_events[i], status_zero_high[2], at))
        certain[2] = 1'b1;
    end
  endfunction

  function automatic bit descriptor_possible(logic [31:0] value, int at);
    bit settled = 1'b0;
    for (int i = descriptor_events.size() - 1; i >= 0; i--) begin
      if (descriptor_events[i].early > at)
        continue;
      if (descriptor_events[i].late <= descriptor_zero_low)
        break;
      if (descriptor_events[i].low == value)
        return 1'b1;
      if (event_certain(descriptor_events[i], descriptor_zero_high, at)) begin
        settled = 1'b1;
        break;
      end
    end
    return !settled && value == 32'd0;
  endfunction

  // Compare the live registers with the events
  task automatic check_registers(string where);
    logic [31:0] value;
    int          low;
    int          high;
    logic [2:0]  certain;
    logic [2:0]  possible;

    read_register(REG_CTRL, value);
    if (value[0] !== ctrl_enable)
      fail($sformatf("%s: CTRL reads %08h, ENABLE should be %b", where, value, ctrl_enable));

    read_register(REG_SLICES_IN, value);
    counter_bounds(0, cycle, low, high);
    if (value < low || value > high)
      fail($sformatf("%s: SLICES_IN reads %0d, slices accepted give %0d to %0d", where, value, low, high));

    read_register(REG_SLICES_OUT, value);
    counter_bounds(1, cycle, low, high);
    if (value < low || value > high)
      fail($sformatf("%s: SLICES_OUT reads %0d, slices sent give %0d to %0d", where, value, low, high));

    read_register(REG_STATUS, value);
    status_bounds(cycle, certain, possible);
    if ((value[2:0] & ~possible) != 0 || (certain & ~value[2:0]) != 0)
      fail($sformatf("%s: STATUS reads %08h, events give set bits %03b and possible bits %03b", where, value,
                     certain, possible));

    read_register(REG_LAST_DESCRIPTOR, value);
    if (!descriptor_possible(value, cycle))
      fail($sformatf("%s: LAST_DESCRIPTOR reads %08h, not a recent descriptor", where, value));
    $display("NOTE cycle %0d: registers checked %s", cycle, where);
  endtask

  // Apply the resets

  // Count nothing from before the release of an AXI4-Lite reset
  function automatic void lite_reset_model(int release_cycle);
    for (int b = 0; b < 2; b++) begin
      counter_zero_low[b] = release_cycle;
      counter_zero_high[b] = release_cycle + EVENT_MARGIN;
    end
    for (int b = 0; b < 3; b++) begin
      status_zero_low[b] = release_cycle;
      status_zero_high[b] = release_cycle + EVENT_MARGIN;
    end
    descriptor_zero_low = release_cycle;
    descriptor_zero_high = release_cycle + EVENT_MARGIN;
    ctrl_enable = 1'b1;
  endfunction

  // Reset both domains from time zero
  task automatic power_on_reset();
    int released;
    rst_n = 1'b0;
    rst_lite_n = 1'b0;
    idle_core_inputs();
    idle_lite_inputs();
    idle_test_inputs();
    wait (clocks_running);
    wait_cycles(CORE_RESET_CYCLES + 4);
    rst_n = 1'b1;
    rst_lite_n = 1'b1;
    released = cycle;
    lite_reset_model(cycle);
    core_abort = 1'b0;
    lite_abort = 1'b0;
    check_ready_return(released);
    wait_cycles(released + 8 - cycle);
  endtask

  // End the run

  bit figures = 0;

  task automatic finish_run();
    if (figures) begin
      $display("FIGURE slice_overrun_cycles %0d", max_overrun);
      $display("FIGURE target_gap_bytes %0d", max_target_gap == -1000000 ? 0 : max_target_gap);
    end
    $display("NOTE run %s: %0d cycles, %0d slices out, %0d timed intervals, %0d core and %0d AXI4-Lite resets",
             test_name, cycle, slices_out_total, timed_intervals, core_resets, lite_resets);
    note_meetings();
    foreach (unchecked[i])
      $display("NOTE not checked: %s", unchecked[i]);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endtask

  // Pick slices and size the run
  function automatic int slice_at_pass(int case_id, int pass, int nth);
    int seen = 0;
    if (case_id < 0)
      return -1;
    for (int i = 0; i < case_count[case_id]; i++) begin
      int s = case_first[case_id] + i;
      if (slices[s].status == 0 && slices[s].pass == pass) begin
        if (seen == nth)
          return s;
        seen++;
      end
    end
    return -1;
  endfunction

  function automatic int shortest_slice(int case_id, int status, int not_before);
    int best = -1;
    if (case_id < 0)
      return -1;
    for (int i = 0; i < case_count[case_id]; i++) begin
      int s = case_first[case_id] + i;
      if (slices[s].status == status && slices[s].records >= not_before
          && (best < 0 || slices[s].records < slices[best].records))
        best = s;
    end
    return best;
  endfunction

  function automatic int traffic_cycles(int list[$]);
    int total = 400;
    foreach (list[i]) begin
      int s = list[i];
      int longest = coding_bound(s);
      if (2 * slices[s].records + 40 > longest)
        longest = 2 * slices[s].records + 40;
      if (slices[s].beats + 8 > longest)
        longest = slices[s].beats + 8;
      total += longest;
    end
    return total;
  endfunction

  function automatic void allow_cycles(int count);
    if (cycle + count > watchdog_cycles)
      watchdog_cycles = int'(cycle) + count;
  endfunction

  // Send a list back to back and drain it
  task automatic send_and_drain(int list[$], bit timed, string where);
    int budget = traffic_cycles(list);
    if (gap_percent > 0 || ready_mode != READY_HIGH)
      budget = budget * 3;
    allow_cycles(budget + 2000);
    $display("NOTE cycle %0d: %s, %0d slices", cycle, where, list.size());
    send_slices(list, timed);
    drain(budget);
  endtask

  // Poll the registers during traffic
  bit polling = 0;
  bit poll_stop = 0;

  task automatic poll_registers(int spacing);
    logic [31:0] value;
    logic [1:0]  response;
    bit          done;
    int          low;
    int          high;
    logic [2:0]  certain;
    logic [2:0]  possible;
    polling = 1'b1;
    while (!poll_stop) begin
      repeat (spacing) lite_tick();
      if (poll_stop)
        break;
      lite_read(REG_STATUS, random_below(2), value, response, done);
      if (!done)
        break;
      status_bounds(cycle, certain, possible);
      if ((value[2:0] & ~possible) != 0 || (certain & ~value[2:0]) != 0)
        fail($sformatf("STATUS reads %03b during traffic, events give set %03b, possible %03b", value[2:0],
                       certain, possible));
      lite_read(REG_SLICES_OUT, 0, value, response, done);
      if (!done)
        break;
      counter_bounds(1, cycle, low, high);
      if (value < low || value > high)
        fail($sformatf("SLICES_OUT reads %0d during traffic, slices sent give %0d to %0d", value, low, high));
      lite_read(REG_LAST_DESCRIPTOR, 0, value, response, done);
      if (!done)
        break;
      if (!descriptor_possible(value, cycle))
        fail($sformatf("LAST_DESCRIPTOR reads %08h during traffic, not a recent descriptor", value));
    end
    polling = 1'b0;
  endtask

  task automatic stop_polling();
    poll_stop = 1'b1;
    while (polling)
      @(negedge clk);
    poll_stop = 1'b0;
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] want, logic [31:0] mask, string what);
    logic [31:0] value;
    read_register(address, value);
    if ((value & mask) !== (want & mask))
      fail($sformatf("%s: register %02h reads %08h, expected %08h under mask %08h", what, address, value, want,
                     mask));
  endtask

  // Send slices with the output held for as long as their traffic takes, then drain and check
  task automatic send_behind_held_output(int list[$], string label);
    int hold = traffic_cycles(list);

    allow_cycles(3 * hold + 2000);
    ready_mode = READY_LOW;
    fork
      send_slices(list, 1'b0);
    join_none
    $display("NOTE cycle %0d: output held for %0d cycles under %0d slices", cycle, hold, list.size());
    wait_cycles(hold);
    ready_mode = READY_HIGH;
    drain(2 * hold);
    check_registers(label);
  endtask

  // Run basic: a few short slices, then a one-CTU slice behind a held output
  task automatic run_basic();
    int basic = load_case("basic");
    int pair = load_case("short_pair");
    int list[$];

    case_slices(basic, 0, 1000, list);
    power_on_reset();
    send_and_drain(list, 1'b1, "basic slices");
    check_registers("after basic slices");

    // Fill both buffers of pass 4 ahead of the one-CTU slice, with a first slice that pass 4 sends and
    // that overfills the output FIFO. Its start chunk then waits for a buffer while its only other
    // chunk, the final flush, has let the next slice's start step into the encoder, and the slice must
    // still be judged against its own target of 1 byte.
    list.delete();
    case_slices(pair, 0, 1, list);
    case_slices(basic, 1, 1, list);
    case_slices(pair, 1, 2, list);
    if (list.size() != 4)
      fail("case short_pair: expected four slices with basic slice 1");
    send_behind_held_output(list, "after the one-CTU slice behind a held output");
  endtask

  // Run workload: sustained traffic and the figures
  task automatic run_workload();
    int list[$];
    figures = 1'b1;
    case_slices(load_case("workload"), 0, 100000, list);
    power_on_reset();
    fork
      poll_registers(200);
    join_none
    send_and_drain(list, 1'b1, "workload slices");
    stop_polling();
    check_registers("after workload");
    if (slices_over_target > 0)
      fail($sformatf("%0d workload slices sent over their target", slices_over_target));
  endtask

  // Run stalls: record gaps and output back-pressure
  task automatic run_stalls();
    int list[$];
    int work = load_case("workload");
    case_slices(load_case("basic"), 0, 1000, list);
    case_slices(work, 0, 12, list);
    power_on_reset();
    gap_percent = 30;
    ready_mode = READY_RANDOM;
    fork
      poll_registers(50);
    join_none
    send_and_drain(list, 1'b0, "slices with gaps and output stalls");
    ready_low_percent = 70;
    gap_percent = 5;
    list.delete();
    case_slices(work, 12, 4, list);
    send_and_drain(list, 1'b0, "slices under heavy output stalls");
    stop_polling();
    gap_percent = 0;
    ready_mode = READY_HIGH;
    check_registers("after stalls");
  endtask

  // Run errors: high QPs, overflows and a cut slice
  task automatic run_errors();
    int list[$];
    int qp_high = load_case("qp_high");
    int overflow = load_case("overflow");
    int long_slice = -1;
    logic [31:0] value;

    case_slices(qp_high, 0, 100000, list);
    case_slices(overflow, 0, 100000, list);
    power_on_reset();
    fork
      poll_registers(60);
    join_none
    send_and_drain(list, 1'b1, "qp_high and overflow slices");
    stop_polling();
    check_registers("after error cases");

    // Clear the sticky flags
    read_register(REG_STATUS, value);
    write_register(REG_STATUS, 32'h7, 4'he);
    expect_register(REG_STATUS, value, 32'h7, "STATUS write without byte 0");
    write_register(REG_STATUS, 32'h0, 4'hf);
    expect_register(REG_STATUS, value, 32'h7, "STATUS write of 0");
    write_register(REG_STATUS, 32'h7, 4'h1);
    expect_register(REG_STATUS, 32'h0, 32'h7, "STATUS after writing 1s");

    // Send the 512-record slice and its follower, then cut it
    for (int i = 0; overflow >= 0 && i < case_count[overflow]; i++)
      if (slices[case_first[overflow] + i].records == 512 && long_slice < 0)
        long_slice = case_first[overflow] + i;
    if (long_slice < 0) begin
      not_checked("slice cut at 512 records: no 512-record slice in the overflow case");
    end else begin
      int follower = long_slice + 1 < case_first[overflow] + case_count[overflow] ? long_slice + 1 : -1;
      list.delete();
      list.push_back(long_slice);
      if (follower >= 0)
        list.push_back(follower);
      ready_mode = READY_RANDOM;
      send_and_drain(list, 1'b0, "512-record slice and its follower under output stalls");

      allow_cycles(traffic_cycles(list) * 3 + 2000);
      $display("NOTE cycle %0d: 512-record slice sent with 8 more records", cycle);
      burst_count++;
      sender_busy = 1'b1;
      send_slice(long_slice, burst_count, 1'b0, 8);
      if (follower >= 0)
        send_slice(follower, burst_count, 1'b0, 0);
      idle_core_inputs();
      sender_busy = 1'b0;
      drain(traffic_cycles(list) * 3);
      ready_mode = READY_HIGH;
      check_registers("after the cut slice");
      expect_register(REG_STATUS, 32'h4, 32'h4, "RECORD_ERROR after a slice over 512 records");
    end
    send_drain_overlap();
  endtask

  // Send every slice of one case from reset and check the registers after
  task automatic run_whole_case(string name);
    int list[$];
    case_slices(load_case(name), 0, 100000, list);
    power_on_reset();
    send_and_drain(list, 1'b1, {name, " slices"});
    check_registers({"after ", name, " slices"});
  endtask

  // Run padded: output-bound slices
  task automatic run_padded();
    verbose_intervals = 1'b1;
    run_whole_case("padded");
  endtask

  // Run wpp: the sdh_wpp case
  task automatic run_wpp();
    run_whole_case("sdh_wpp");
  endtask

  // Run every_pass: the slices without WPP, each chosen at every pass in turn
  task automatic run_every_pass();
    int every = load_case("every_pass");
    int all[$];
    int list[$];
    case_slices(every, 0, 100000, all);
    foreach (all[i])
      if (!header_wpp(all[i]))
        list.push_back(all[i]);
    power_on_reset();
    send_and_drain(list, 1'b1, "every_pass slices");
    check_registers("after every_pass slices");
  endtask

  // Run every_pass_stalls: the WPP slices behind long output stalls and record gaps
  task automatic run_every_pass_stalls();
    int every = load_case("every_pass");
    int all[$];
    int list[$];
    case_slices(every, 0, 100000, all);
    foreach (all[i])
      if (header_wpp(all[i]))
        list.push_back(all[i]);
    power_on_reset();
    gap_percent = 10;
    ready_mode = READY_BURSTS;
    fork
      poll_registers(100);
    join_none
    send_and_drain(list, 1'b0, "every_pass slices under output bursts");
    stop_polling();
    gap_percent = 0;
    ready_mode = READY_HIGH;
    check_registers("after every_pass stalls");
  endtask

  // Run long_codes: a first slice over 1 KiB, then groups closed by long remaining codes
  task automatic run_long_codes();
    run_whole_case("long_codes");
  endtask

  // Run held_output: both buffers of every pass fill behind a held output
  task automatic run_held_output();
    int basic = load_case("basic");
    int shortest = shortest_slice(load_case("overflow"), 0, 1);
    int list[$];

    // Put a one-CTU slice third. Its start chunk waits for a free buffer with its last bin held in the
    // encoder, so the next slice's first bins queue up right behind their slice start. Pass 0 sends that
    // next slice (basic slice 3), where the queued bins must still wait for the new contexts. The
    // coincidence depends on the pass's pipeline timing, so recheck it after a pipeline change.
    case_slices(basic, 0, 2, list);
    if (shortest < 0)
      not_checked("slice start behind a waiting one-CTU slice: no such slice in the overflow case");
    else
      list.push_back(shortest);
    case_slices(basic, 3, 1, list);
    case_slices(basic, 2, 1, list);
    power_on_reset();

    // Hold the output until every pass has finished two slices and waits on the third
    send_behind_held_output(list, "after the held output");
  endtask

  // Run malformed: a wide group's tail replaced by a record of unknown type, between good slices
  task automatic run_malformed();
    int basic = load_case("basic");
    int every = load_case("every_pass");
    int list[$];
    int broken = -1;

    // Find the first wide group tail of the slices with wide groups
    for (int i = 0; every >= 0 && i < case_count[every] && broken < 0; i++) begin
      int s = case_first[every] + i;
      for (int r = 1; r < slices[s].records && broken < 0; r++)
        if (records[slices[s].first_record + r].data[127:124] == 4'd6) begin
          broken = s;
          corrupt_record = r;
        end
    end
    power_on_reset();
    if (broken < 0) begin
      not_checked("RECORD_ERROR for an unknown record type: no wide group in the every_pass case");
      return;
    end
    case_slices(basic, 0, 1, list);
    list.push_back(broken);
    case_slices(basic, 1, 1, list);
    allow_cycles(traffic_cycles(list) * 2 + 2000);

    // Send the broken slice between good ones, whose output must not change
    $display("NOTE cycle %0d: slice %s sent with record %0d of unknown type", cycle, slice_name(broken),
             corrupt_record);
    burst_count++;
    sender_busy = 1'b1;
    foreach (list[i]) begin
      record_unchecked = list[i] == broken;
      send_slice(list[i], burst_count, 1'b0, 0);
    end
    record_unchecked = 1'b0;
    idle_core_inputs();
    sender_busy = 1'b0;
    drain(traffic_cycles(list) * 2);
    check_registers("after the malformed slice");
    expect_register(REG_STATUS, 32'h4, 32'h4, "RECORD_ERROR after a record of unknown type");
  endtask

  // Offer two writes back to back
  task automatic overlapping_writes(logic [7:0] address, logic [31:0] first, logic [31:0] second);
    int responses = 0;
    int phase = 0;
    int waited = 0;
    lite_awaddr = address;
    lite_wdata = first;
    lite_wstrb = 4'hf;
    lite_awvalid = 1'b1;
    lite_wvalid = 1'b1;
    lite_bready = 1'b0;
    while (responses < 2 && waited < LITE_TIMEOUT) begin
      waited++;
      lite_tick();
      if (lite_aw_fire)
        lite_awvalid = 1'b0;
      if (lite_w_fire)
        lite_wvalid = 1'b0;
      if (lite_b_fire)
        responses++;

      // Offer the second write, hold the first response
      if (phase == 0 && !lite_awvalid && !lite_wvalid) begin
        phase = 1;
        lite_wdata = second;
        lite_awvalid = 1'b1;
        lite_wvalid = 1'b1;
      end else if (phase >= 1 && phase < 5) begin
        phase++;
      end else if (phase == 5) begin
        lite_bready = 1'b1;
      end
    end
    if (responses < 2)
      fail("second write offered before the first response did not complete");
    drop_lite_valids();
    ctrl_enable = address == REG_CTRL ? second[0] : ctrl_enable;
  endtask

  task automatic overlapping_reads(logic [7:0] first, logic [7:0] second, output logic [31:0] data_first,
                                   output logic [31:0] data_second);
    int answers = 0;
    int phase = 0;
    int waited = 0;
    lite_araddr = first;
    lite_arvalid = 1'b1;
    lite_rready = 1'b0;
    while (answers < 2 && waited < LITE_TIMEOUT) begin
      waited++;
      lite_tick();
      if (lite_ar_fire)
        lite_arvalid = 1'b0;
      if (lite_r_fire) begin
        if (answers == 0)
          data_first = captured_rdata;
        else
          data_second = captured_rdata;
        answers++;
      end
      if (phase == 0 && !lite_arvalid) begin
        phase = 1;
        lite_araddr = second;
        lite_arvalid = 1'b1;
      end else if (phase >= 1 && phase < 5) begin
        phase++;
      end else if (phase == 5) begin
        lite_rready = 1'b1;
      end
    end
    if (answers < 2)
      fail("second read offered before the first data did not complete");
    drop_lite_valids();
  endtask

  // Race one access against a slice event
  typedef enum int {RACE_SLICES_IN, RACE_STATUS, RACE_SLICES_OUT} race_t;

  task automatic race_access(race_t kind, int status_bit, int k, output logic [31:0] earlier, output bit together);
    logic [7:0]  read_address;
    logic [7:0]  write_address;
    logic [31:0] write_data;
    int      accepted;
    case (kind)
      RACE_SLICES_IN: begin
        read_address = REG_SLICES_IN;
        write_address = REG_COUNTER_CLEAR;
        write_data = 32'h1;
      end
      RACE_STATUS: begin
        read_address = REG_STATUS;
        write_address = REG_STATUS;
        write_data = 32'(1 << status_bit);
      end
      default: begin
        read_address = REG_SLICES_OUT;
        write_address = REG_COUNTER_CLEAR;
        write_data = 32'h2;
      end
    endcase
    repeat (k) lite_tick();
    lite_read_write(read_address, write_address, write_data, 4'h1, earlier, together, accepted);
    register_written(write_address, write_data, 4'h1, accepted);
  endtask

  task automatic wait_for_events(ref event_t log[$], input int count, input int limit);
    int waited = 0;
    while (log.size() < count && waited < limit) begin
      waited++;
      @(negedge clk);
    end
    if (log.size() < count)
      fail($sformatf("register race: slice event missing after %0d cycles", limit));
  endtask

  // Sweep the same-cycle cases across the event
  task automatic race_sweep(int slice, bit counters_in_and_status, int trials);
    int          status_bit = slices[slice].status == 2 ? 1 : 0;
    int          one[$] = {slice};
    int          limit = traffic_cycles(one) * 2;
    logic [31:0] before_in[$];
    logic [31:0] before_other[$];
    logic [31:0] after_in;
    logic [31:0] after_other;
    logic [31:0] value;
    bit          together;
    bit          all_together = 1'b1;
    int          boundary_in = -1;
    int          boundary_other = -1;
    int          delay = descriptor_delay;

    for (int k = 0; k < trials; k++) begin
      int count_in;
      int count_out;

      // Clear the registers
      write_register(REG_COUNTER_CLEAR, 32'h3, 4'h1);
      write_register(REG_STATUS, 32'h7, 4'h1);
      wait_cycles(EVENT_MARGIN);
      count_in = in_events.size();
      count_out = out_events.size();
      allow_cycles(limit + 2000);
      fork
        send_slices(one, 1'b0);
      join_none

      if (counters_in_and_status) begin
        wait_for_events(in_events, count_in + 1, limit);
        race_access(RACE_SLICES_IN, 0, k, value, together);
        before_in.push_back(value);
        all_together &= together;

        // Start ahead of the measured descriptor delay
        while (cycle < in_events[count_in].late + delay - 8 && cycle < watchdog_cycles)
          @(negedge clk);
        race_access(RACE_STATUS, status_bit, k, value, together);
        before_other.push_back(value);
        all_together &= together;
      end else begin
        wait_for_events(out_events, count_out + 1, limit);
        race_access(RACE_SLICES_OUT, 0, k, value, together);
        before_other.push_back(value);
        all_together &= together;
      end
      drain(limit);

      // Check that exactly one count or flag survives
      if (counters_in_and_status) begin
        read_register(REG_SLICES_IN, after_in);
        read_register(REG_STATUS, after_other);
        if (before_in[k] + after_in != 1)
          fail($sformatf("COUNTER_CLEAR %0d edges after a slice's last record: SLICES_IN read %0d before, %0d after",
                         k, before_in[k], after_in));
        if (before_other[k][status_bit] + after_other[status_bit] != 1)
          fail($sformatf("STATUS write of 1 %0d edges after a descriptor: bit %0d read %b before, %b after", k,
                         status_bit, before_other[k][status_bit], after_other[status_bit]));
        if (k > 0 && before_in[k - 1] == 0 && before_in[k] == 1)
          boundary_in = k - 1;
        if (k > 0 && before_other[k - 1][status_bit] == 0 && before_other[k][status_bit] == 1)
          boundary_other = k - 1;
      end else begin
        read_register(REG_SLICES_OUT, after_other);
        if (before_other[k] + after_other != 1)
          fail($sformatf("COUNTER_CLEAR %0d edges after a slice's last beat: SLICES_OUT read %0d before, %0d after",
                         k, before_other[k], after_other));
        if (k > 0 && before_other[k - 1] == 0 && before_other[k] == 1)
          boundary_other = k - 1;
      end
    end

    // Report the trial that met the event
    if (!all_together)
      not_checked("read and write of one register in one cycle: the block did not accept them together in every race trial");
    if (counters_in_and_status) begin
      if (boundary_in < 0)
        not_checked("COUNTER_CLEAR against SLICES_IN counting in the same cycle: no trial met the event");
      else
        $display("NOTE SLICES_IN clear met its count in trial %0d", boundary_in);
      if (boundary_other < 0)
        not_checked("STATUS write of 1 against its event in the same cycle: no trial met the event");
      else
        $display("NOTE STATUS write met its event in trial %0d", boundary_other);
    end else begin
      if (boundary_other < 0)
        not_checked("COUNTER_CLEAR against SLICES_OUT counting in the same cycle: no trial met the event");
      else
        $display("NOTE SLICES_OUT clear met its count in trial %0d", boundary_other);
    end
  endtask

  // Hold records back with ENABLE
  task automatic enable_trial(int list[$], bit mid_slice);
    int waited = 0;
    int limit = 4 * slices[list[0]].records + 400;
    allow_cycles(traffic_cycles(list) * 2 + 3000);

    // Hold a slice at its boundary
    if (!mid_slice) begin
      write_register(REG_CTRL, 32'h0, 4'h1);
      wait_cycles(EVENT_MARGIN);
      enable_hold = 1'b1;
      fork
        send_slices(list, 1'b0);
      join_none
    end

    // Drop ENABLE in mid-slice
    if (mid_slice) begin
      fork
        send_slices(list, 1'b0);
      join_none
      while (!(record_slice == list[0] && record_index >= 1 && sender_busy))
        @(negedge clk);
      write_register(REG_CTRL, 32'h0, 4'h1);
      wait_cycles(EVENT_MARGIN);
      enable_hold = 1'b1;
      while (sender_busy && !(rec_tvalid && record_index == 0) && waited < limit) begin
        waited++;
        @(negedge clk);
      end
      if (waited >= limit)
        fail($sformatf("slice started before ENABLE fell was not accepted to its end (record %0d of slice %s)",
                       record_index, slice_name(record_slice)));
    end
    wait_cycles(60);
    enable_hold = 1'b0;
    write_register(REG_CTRL, 32'h1, 4'h1);
    drain(traffic_cycles(list) * 2);
  endtask

  // Run lite: registers, strobes and meeting cases
  task automatic run_lite();
    int          basic = load_case("basic");
    int          qp_high = load_case("qp_high");
    int          overflow = load_case("overflow");
    int          list[$];
    int          event_slice;
    logic [31:0] value;
    logic [31:0] other;
    logic [1:0]  response;
    logic [7:0]  unmapped[4] = '{8'h1c, 8'h20, 8'h80, 8'hfc};
    logic [7:0]  read_only[4] = '{REG_VERSION, REG_SLICES_IN, REG_SLICES_OUT, REG_LAST_DESCRIPTOR};
    bit          done;
    bit          together;
    int      accepted;

    power_on_reset();
    allow_cycles(6000);

    // Check the reset values
    expect_register(REG_VERSION, VERSION_VALUE, 32'hffff_ffff, "VERSION");
    expect_register(REG_CTRL, 32'h1, 32'h1, "CTRL reset");
    expect_register(REG_STATUS, 32'h0, 32'h7, "STATUS reset");
    expect_register(REG_SLICES_IN, 32'h0, 32'hffff_ffff, "SLICES_IN reset");
    expect_register(REG_SLICES_OUT, 32'h0, 32'hffff_ffff, "SLICES_OUT reset");
    expect_register(REG_LAST_DESCRIPTOR, 32'h0, 32'hffff_ffff, "LAST_DESCRIPTOR reset");
    expect_register(REG_COUNTER_CLEAR, 32'h0, 32'hffff_ffff, "COUNTER_CLEAR read");

    // Access unmapped addresses
    foreach (unmapped[i]) begin
      lite_read(unmapped[i], i, value, response, done);
      if (response !== RESP_SLVERR || value !== 32'h0)
        fail($sformatf("read of unmapped %02h answered %0d with %08h", unmapped[i], response, value));
      lite_write(unmapped[i], 32'hffff_ffff, 4'hf, i % 3, 1, i, response, done);
      if (response !== RESP_SLVERR)
        fail($sformatf("write to unmapped %02h answered %0d", unmapped[i], response));
    end

    // Write the read-only registers
    foreach (read_only[i]) begin
      lite_write(read_only[i], 32'hffff_ffff, 4'hf, i % 3, 0, 0, response, done);
      if (response !== RESP_OKAY)
        fail($sformatf("write to read-only %02h answered %0d", read_only[i], response));
    end
    expect_register(REG_VERSION, VERSION_VALUE, 32'hffff_ffff, "VERSION after a write");
    expect_register(REG_SLICES_IN, 32'h0, 32'hffff_ffff, "SLICES_IN after a write");
    expect_register(REG_SLICES_OUT, 32'h0, 32'hffff_ffff, "SLICES_OUT after a write");
    expect_register(REG_LAST_DESCRIPTOR, 32'h0, 32'hffff_ffff, "LAST_DESCRIPTOR after a write");
    lite_write(REG_STATUS, 32'h0, 4'hf, TOGETHER, 0, 0, response, done);
    expect_register(REG_STATUS, 32'h0, 32'h7, "STATUS after writing 0");

    // Write CTRL in every order
    lite_write(REG_CTRL, 32'h0, 4'he, TOGETHER, 0, 0, response, done);
    expect_register(REG_CTRL, 32'h1, 32'h1, "CTRL after a write without byte 0");
    lite_write(REG_CTRL, 32'h0, 4'h1, ADDRESS_FIRST, 2, 0, response, done);
    expect_register(REG_CTRL, 32'h0, 32'h1, "CTRL after address then data");
    lite_write(REG_CTRL, 32'hffff_ffff, 4'h1, DATA_FIRST, 3, 3, response, done);
    expect_register(REG_CTRL, 32'h1, 32'h1, "CTRL after data then address");
    lite_write(REG_CTRL, 32'h0, 4'hf, DATA_FIRST, 0, 1, response, done);
    expect_register(REG_CTRL, 32'h0, 32'h1, "CTRL after data just before address");
    lite_write(REG_CTRL, 32'h1, 4'h1, ADDRESS_FIRST, 0, 2, response, done);
    expect_register(REG_CTRL, 32'h1, 32'h1, "CTRL after address just before data");

    // Overlap writes and reads
    overlapping_writes(REG_CTRL, 32'h0, 32'h1);
    expect_register(REG_CTRL, 32'h1, 32'h1, "CTRL after two overlapping writes");
    overlapping_reads(REG_VERSION, REG_CTRL, value, other);
    if (value !== VERSION_VALUE || other[0] !== 1'b1)
      fail($sformatf("overlapping reads returned %08h and %08h", value, other));

    // Read and write CTRL together
    lite_read_write(REG_CTRL, REG_CTRL, 32'h0, 4'h1, value, together, accepted);
    ctrl_enable = 1'b0;
    if (!together)
      not_checked("read and write of CTRL in one cycle: not accepted together");
    else if (value[0] !== 1'b1)
      fail($sformatf("read accepted with a write of CTRL returned %08h, not the value from before", value));
    expect_register(REG_CTRL, 32'h0, 32'h1, "CTRL after the joint write");
    lite_read_write(REG_CTRL, REG_CTRL, 32'h1, 4'h1, value, together, accepted);
    ctrl_enable = 1'b1;
    if (together && value[0] !== 1'b0)
      fail($sformatf("read accepted with a write of CTRL returned %08h, not the value from before", value));

    // Try ENABLE
    case_slices(basic, 0, 2, list);
    enable_trial(list, 1'b0);
    list.delete();
    case_slices(basic, 0, 1000, list);
    enable_trial(list, 1'b1);
    check_registers("after ENABLE trials");

    // Clear the counters
    lite_write(REG_COUNTER_CLEAR, 32'h3, 4'h0, TOGETHER, 0, 0, response, done);
    check_registers("after COUNTER_CLEAR without byte 0");
    write_register(REG_COUNTER_CLEAR, 32'h1, 4'h1);
    expect_register(REG_SLICES_IN, 32'h0, 32'hffff_ffff, "SLICES_IN after its clear");
    check_registers("after clearing SLICES_IN");
    write_register(REG_COUNTER_CLEAR, 32'h2, 4'h1);
    expect_register(REG_SLICES_OUT, 32'h0, 32'hffff_ffff, "SLICES_OUT after its clear");
    expect_register(REG_COUNTER_CLEAR, 32'h0, 32'hffff_ffff, "COUNTER_CLEAR read after a clear");

    // Set and clear a sticky flag
    event_slice = shortest_slice(qp_high, 1, 1);
    if (event_slice < 0)
      event_slice = shortest_slice(overflow, 1, 1);
    if (event_slice < 0)
      event_slice = shortest_slice(overflow, 2, 1);
    if (event_slice < 0) begin
      not_checked("STATUS flags and their same-cycle case: no over-target or failed slice in the cases");
      list.delete();
      case_slices(basic, 0, 1, list);
      if (list.size() > 0) begin
        race_sweep(list[0], 1'b0, 8);
      end
    end else begin
      int flag = slices[event_slice].status == 2 ? 1 : 0;
      list.delete();
      list.push_back(event_slice);
      send_and_drain(list, 1'b0, "one slice that sets a STATUS flag");
      expect_register(REG_STATUS, 32'(1 << flag), 32'h7, "STATUS after the slice");
      write_register(REG_STATUS, 32'h7, 4'h2);
      expect_register(REG_STATUS, 32'(1 << flag), 32'h7, "STATUS after a write without byte 0");
      write_register(REG_STATUS, 32'(1 << (1 - flag)), 4'h1);
      expect_register(REG_STATUS, 32'(1 << flag), 32'h7, "STATUS after clearing the other flag");
      write_register(REG_STATUS, 32'(1 << flag), 4'h1);
      expect_register(REG_STATUS, 32'h0, 32'h7, "STATUS after write 1 to clear");
      check_registers("after STATUS trials");

      // Sweep the same-cycle cases
      race_sweep(event_slice, 1'b1, 8);
      race_sweep(event_slice, 1'b0, 8);
    end
    check_registers("at the end of the AXI4-Lite run");
  endtask

  // Wait for traffic on the ports
  task automatic wait_mid_traffic(int limit, bit both_ports);
    int waited = 0;
    while (!(both_ports ? sender_busy && record_index >= 2 && out_active && out_position >= 1
                        : sender_busy && record_index >= 2 || out_active && out_position >= 1)
           && waited < limit) begin
      waited++;
      @(negedge clk);
    end
    if (waited >= limit)
      note("traffic did not reach mid-slice on both ports, reset applied anyway");
  endtask

  // Check that rec_tready returns within its figure after the core reset
  task automatic check_ready_return(int released);
    while (rec_tready !== 1'b1 && cycle - released <= CORE_READY_CYCLES)
      @(negedge clk);
    if (rec_tready !== 1'b1)
      fail($sformatf("rec_tready still low %0d cycles after rst_n rose", cycle - released));
    else
      $display("NOTE cycle %0d: rec_tready back %0d cycles after rst_n rose", cycle, cycle - released);
  endtask

  // Run reset_core: rst_n alone in mid-traffic
  task automatic run_reset_core();
    int basic = load_case("basic");
    int work = load_case("workload");
    int qp_high = load_case("qp_high");
    int every = load_case("every_pass");
    int first[$];
    int during[$];
    int after[$];
    int released;
    int flag_slice = shortest_slice(qp_high, 1, 1);

    case_slices(basic, 0, 1000, first);
    if (flag_slice >= 0)
      first.push_back(flag_slice);
    case_slices(work, 0, 6, during);
    case_slices(basic, 0, 1000, after);
    case_slices(work, 6, 2, after);

    // Choose every pass once after the reset, so that a state the reset missed shows in any pass
    for (int k = 0; k < 8; k++) begin
      int s = slice_at_pass(every, k, k);
      if (s >= 0)
        after.push_back(s);
      else
        not_checked($sformatf("pass %0d chosen after the core reset: no such slice in every_pass", k));
    end
    power_on_reset();
    send_and_drain(first, 1'b1, "slices before the core reset");
    check_registers("before the core reset");

    allow_cycles(traffic_cycles(during) + traffic_cycles(after) * 2 + 4000);
    fork
      send_slices(during, 1'b1);
    join_none
    wait_mid_traffic(traffic_cycles(during), 1'b1);
    $display("NOTE cycle %0d: core reset in mid-traffic, slice %s record %0d in, %0d slices due out", cycle,
             slice_name(record_slice), record_index, expected.size() + (out_active ? 1 : 0));
    rst_n = 1'b0;
    wait_cycles(1);
    while (sender_busy)
      @(negedge clk);
    idle_core_inputs();
    wait_cycles(CORE_RESET_CYCLES - 1);

    // Reset again while the partitions' reset tree is still releasing
    rst_n = 1'b1;
    wait_cycles(3 + random_below(4));
    rst_n = 1'b0;
    wait_cycles(CORE_RESET_CYCLES);

    // Release and offer a header at once
    rst_n = 1'b1;
    released = cycle;
    core_abort = 1'b0;
    fork
      send_slices(after, 1'b1);
    join_none
    check_ready_return(released);
    check_registers("just after the core reset");
    drain(traffic_cycles(after) * 2);
    check_registers("after the core reset");
  endtask

  // Run reset_lite: rst_lite_n alone in mid-traffic
  task automatic run_reset_lite();
    int          basic = load_case("basic");
    int          work = load_case("workload");
    int          list[$];
    int          waited;
    logic [31:0] value;
    logic [1:0]  response;
    bit          done;

    case_slices(basic, 0, 1000, list);
    case_slices(work, 0, 4, list);
    power_on_reset();
    allow_cycles(traffic_cycles(list) * 2 + 4000);
    fork
      send_slices(list, 1'b0);
    join_none
    wait_mid_traffic(traffic_cycles(list), 1'b1);

    // Clear ENABLE so that the reset must restore it
    write_register(REG_CTRL, 32'h0, 4'h1);
    wait_cycles(EVENT_MARGIN);
    enable_hold = 1'b1;
    waited = 0;
    while (!(rec_tvalid && record_index == 0) && waited < 2000) begin
      waited++;
      @(negedge clk);
    end

    // Leave a read and a write open
    lite_araddr = REG_STATUS;
    lite_arvalid = 1'b1;
    lite_rready = 1'b0;
    do lite_tick(); while (!lite_ar_fire);
    lite_arvalid = 1'b0;
    lite_awaddr = REG_CTRL;
    lite_awvalid = 1'b1;
    do lite_tick(); while (!lite_aw_fire);
    lite_awvalid = 1'b0;
    if (random32() % 2 == 1)
      @(posedge clk_lite);
    @(negedge clk);

    // Reset and read at once
    $display("NOTE cycle %0d: AXI4-Lite reset with a read and a write open", cycle);
    rst_lite_n = 1'b0;
    drop_lite_valids();
    enable_hold = 1'b0;
    wait_cycles(2 * LITE_RESET_CYCLES);
    rst_lite_n = 1'b1;
    lite_reset_model(cycle);
    lite_abort = 1'b0;
    lite_read(REG_CTRL, 0, value, response, done);
    if (!done || response !== RESP_OKAY || value[0] !== 1'b1)
      fail($sformatf("first read after the AXI4-Lite reset: done %b response %0d CTRL %08h", done, response, value));
    expect_register(REG_VERSION, VERSION_VALUE, 32'hffff_ffff, "VERSION after the AXI4-Lite reset");
    check_registers("just after the AXI4-Lite reset");
    drain(traffic_cycles(list) * 2);
    check_registers("after the AXI4-Lite reset");
  endtask

  // Run reset_both: from power-up with both pins high, at each clock phase
  task automatic run_reset_both();
    int          basic = load_case("basic");
    int          work = load_case("workload");
    int          list[$];

    rst_n = 1'b1;
    rst_lite_n = 1'b1;
    randomize_inputs = 1'b1;
    ready_mode = READY_CHAOS;
    wait (clocks_running);
    wait_cycles(24);

    for (int phase = 0; phase < 4; phase++) begin
      int lite_release;

      // Start traffic and polling after power-up
      list.delete();
      case_slices(basic, phase, 1, list);
      case_slices(work, phase, 1, list);
      allow_cycles(traffic_cycles(list) * 2 + 3000);
      if (phase > 0) begin
        fork
          send_slices(list, 1'b0);
          poll_registers(2);
        join_none
        wait_mid_traffic(traffic_cycles(list), 1'b0);
      end

      // Assert both a quarter period into either clk cycle
      /* verilator lint_off ZERODLY */
      @(posedge clk_lite);
      #((2 * phase + 1) * quarter_period);
      rst_n = 1'b0;
      rst_lite_n = 1'b0;
      randomize_inputs = 1'b0;
      ready_mode = READY_HIGH;
      poll_stop = 1'b1;
      idle_core_inputs();
      idle_lite_inputs();
      idle_test_inputs();
      $display("NOTE cycle %0d: both resets, phase %0d", cycle, phase);

      // Release each after its own minimum
      #(LITE_RESET_CYCLES * 4 * half_period);
      rst_lite_n = 1'b1;
      lite_release = cycle;
      #((CORE_RESET_CYCLES - 2 * LITE_RESET_CYCLES) * 2 * half_period);
      rst_n = 1'b1;
      /* verilator lint_on ZERODLY */
      core_abort = 1'b0;
      while (polling)
        @(negedge clk);
      poll_stop = 1'b0;
      lite_abort = 1'b0;
      lite_reset_model(lite_release);
      list.delete();
      case_slices(basic, phase + 1, 1, list);
      case_slices(work, phase + 4, 1, list);
      fork
        send_slices(list, 1'b0);
      join_none
      expect_register(REG_VERSION, VERSION_VALUE, 32'hffff_ffff, "VERSION after both resets");
      expect_register(REG_CTRL, 32'h1, 32'h1, "CTRL after both resets");
      check_registers($sformatf("after both resets at phase %0d", phase));
      drain(traffic_cycles(list) * 2);
      check_registers($sformatf("after traffic, phase %0d", phase));
    end
  endtask

  // Send a slice that pass 7 drains, then one that every pass codes alike during that drain
  task automatic send_drain_overlap();
    int list[$];
    case_slices(load_case("drain_overlap"), 0, 2, list);
    if (list.size() != 2) begin
      not_checked("slice coded during pass 7's drain: no drain_overlap case");
      return;
    end
    send_and_drain(list, 1'b1, "QP 51 slice behind a slice that pass 7 drains");
    check_registers("after the drain_overlap slices");
  endtask

  // Check that keep and last sit at their reset value while the core reset holds the ports
  always @(negedge clk) begin : reset_beat_fields
    if (gate_history[6] === 1'b0 && (bs_tkeep !== 8'd0 || bs_tlast !== 1'b0))
      fail($sformatf("bs_tkeep %02h bs_tlast %b while the core reset holds the ports", bs_tkeep, bs_tlast));
  end


  // Report the start state

  // Left uninitialised on purpose, so that it shows the simulator's start fill
  logic [63:0] start_probe;

  initial begin : start_state
    int unsigned simulator_seed;
    string       fill;
    if (!$value$plusargs("verilator+seed+%d", simulator_seed))
      simulator_seed = 0;
    if (start_probe === '0)
      fill = "zeros";
    else if (start_probe === '1)
      fill = "ones";
    else if ($isunknown(start_probe))
      fill = "unknown";
    else
      fill = "random";
    $display("NOTE start state %s (probe %016h), simulator seed %0d", fill, start_probe, simulator_seed);
  end

  // Count the edges since each reset release

  int core_low_edges = 0;
  int lite_low_edges = 0;
  int core_release_edges = -1;
  int lite_release_edges = -1;
  bit core_ready_seen = 0;
  int core_release_checks = 0;
  int lite_release_checks = 0;

  // Judge only releases of resets that were held for their minimum
  always @(rst_n) begin : core_release_watch
    core_release_edges = rst_n === 1'b1 && core_low_edges >= CORE_RESET_CYCLES ? 0 : -1;
    core_ready_seen = 1'b0;
    core_low_edges = 0;
  end

  always @(rst_lite_n) begin : lite_release_watch
    lite_release_edges = rst_lite_n === 1'b1 && lite_low_edges >= LITE_RESET_CYCLES ? 0 : -1;
    lite_low_edges = 0;
  end

  // Sample the outputs that each edge set, a quarter period after it
  /* verilator lint_off ZERODLY */
  always @(posedge clk) begin : core_release_check
    if (rst_n !== 1'b1)
      core_low_edges++;
    if (core_release_edges >= 0 && core_release_edges < CORE_READY_CYCLES && rst_n === 1'b1) begin
      core_release_edges++;
      #(quarter_period);
      if (core_release_edges < 3 && (rec_tready !== 1'b0 || bs_tvalid !== 1'b0))
        fail($sformatf("rec_tready %b bs_tvalid %b at clk edge %0d after rst_n rose, earlier than 3", rec_tready,
                       bs_tvalid, core_release_edges));
      if (rec_tready === 1'b1 && !core_ready_seen) begin
        core_ready_seen = 1'b1;
        core_release_checks++;
      end
      if (core_release_edges >= CORE_READY_CYCLES && !core_ready_seen && lite_reset_done && ctrl_enable) begin
        fail($sformatf("rec_tready still low at clk edge %0d after rst_n rose", core_release_edges));
        core_ready_seen = 1'b1;
      end
    end
  end

  always @(posedge clk_lite) begin : lite_release_check
    if (rst_lite_n !== 1'b1)
      lite_low_edges++;
    if (lite_release_edges >= 0 && lite_release_edges < 3 && rst_lite_n === 1'b1) begin
      lite_release_edges++;
      #(quarter_period);
      if (lite_release_edges < 3) begin
        lite_release_checks++;
        if (lite_awready !== 1'b0 || lite_wready !== 1'b0 || lite_arready !== 1'b0)
          fail($sformatf("AXI4-Lite ready outputs %b%b%b at clk_lite edge %0d after rst_lite_n rose, earlier than 3",
                         lite_awready, lite_wready, lite_arready, lite_release_edges));
      end
    end
  end
  /* verilator lint_on ZERODLY */

  // Count the meeting cases on the AXI4-Lite port

  bit         meet_write_address = 0;
  bit         meet_write_data = 0;
  bit         meet_read = 0;
  logic [7:0] meet_address;
  int         meet_joint_same = 0;
  int         meet_address_first = 0;
  int         meet_data_first = 0;
  int         meet_together = 0;
  int         meet_second_write = 0;
  int         meet_second_read = 0;

  always @(posedge clk_lite) begin : meeting_count
    bit         aw_fire;
    bit         w_fire;
    bit         ar_fire;
    logic [7:0] address;

    aw_fire = lite_live && lite_awvalid === 1'b1 && lite_awready === 1'b1;
    w_fire = lite_live && lite_wvalid === 1'b1 && lite_wready === 1'b1;
    ar_fire = lite_live && lite_arvalid === 1'b1 && lite_arready === 1'b1;
    address = aw_fire ? lite_awaddr : meet_address;
    if (!lite_live) begin
      meet_write_address = 1'b0;
      meet_write_data = 1'b0;
      meet_read = 1'b0;
    end else begin
      // Count requests offered while an earlier one waits
      if (meet_write_address && meet_write_data && (lite_awvalid === 1'b1 || lite_wvalid === 1'b1))
        meet_second_write++;
      if (meet_read && lite_arvalid === 1'b1)
        meet_second_read++;

      // Count how each write completes
      if ((aw_fire || meet_write_address) && (w_fire || meet_write_data) && (aw_fire || w_fire)) begin
        if (aw_fire && w_fire)
          meet_together++;
        else if (w_fire)
          meet_address_first++;
        else
          meet_data_first++;
        if (ar_fire && lite_araddr == address)
          meet_joint_same++;
      end

      if (lite_bvalid === 1'b1 && lite_bready === 1'b1) begin
        meet_write_address = 1'b0;
        meet_write_data = 1'b0;
      end
      if (aw_fire) begin
        meet_write_address = 1'b1;
        meet_address = lite_awaddr;
      end
      if (w_fire)
        meet_write_data = 1'b1;
      if (lite_rvalid === 1'b1 && lite_rready === 1'b1)
        meet_read = 1'b0;
      if (ar_fire)
        meet_read = 1'b1;
    end
  end

  function automatic void note_meetings();
    $display("NOTE meeting cases: writes completed %0d with both channels together, %0d address first, %0d data first; %0d reads accepted with a write of the same register",
             meet_together, meet_address_first, meet_data_first, meet_joint_same);
    $display("NOTE meeting cases: %0d clk_lite cycles with a second write and %0d with a second read offered before the first's response",
             meet_second_write, meet_second_read);
    $display("NOTE reset releases: rec_tready timed after %0d core releases, AXI4-Lite readies checked at %0d clk_lite edges after releases",
             core_release_checks, lite_release_checks);
  endfunction

  // Mark the event edges at the ports
  int window_edge = 0;
  int record_last_edge = -1;
  int beat_first_edge = -1;
  int beat_last_edge = -1;

  always @(posedge clk) begin : event_edges
    window_edge++;
    if (rec_tvalid === 1'b1 && rec_tready === 1'b1 && rec_tlast === 1'b1)
      record_last_edge = window_edge;
    if (bs_tvalid === 1'b1 && bs_tready === 1'b1) begin
      if (beat_first_edge < 0)
        beat_first_edge = window_edge;
      if (bs_tlast === 1'b1)
        beat_last_edge = window_edge;
    end
  end

  // Offer a read and a write at once, from inside a reset
  task automatic hold_read_write(logic [7:0] read_address, logic [7:0] write_address, logic [31:0] data);
    lite_araddr = read_address;
    lite_awaddr = write_address;
    lite_wdata = data;
    lite_wstrb = 4'h1;
    lite_arvalid = 1'b1;
    lite_awvalid = 1'b1;
    lite_wvalid = 1'b1;
  endtask

  // Release the core reset with a record, a read and a write offered at once
  task automatic core_release_access(int list[$], logic [31:0] kept, string where);
    int          released;
    logic [31:0] value;
    bit          together;
    int          accepted;

    rst_n = 1'b1;
    released = cycle;
    core_abort = 1'b0;
    fork
      send_slices(list, 1'b0);
    join_none
    lite_read_write(REG_STATUS, REG_STATUS, 32'h7, 4'h1, value, together, accepted);
    register_written(REG_STATUS, 32'h7, 4'h1, accepted);
    if (!together)
      fail($sformatf("%s: read and write of STATUS offered together were not accepted together", where));
    if (accepted - released > 4)
      fail($sformatf("%s: STATUS read and write issued at the release accepted %0d clk cycles later", where,
                     accepted - released));
    if ((value & kept) !== kept)
      fail($sformatf("%s: STATUS read %08h at the release, the core reset cleared flags %03b", where, value,
                     kept[2:0]));
    expect_register(REG_STATUS, 32'h0, 32'h7, {where, ": STATUS after its write of 1s"});
    $display("NOTE cycle %0d: %s, STATUS read %03b and written %0d cycles after the release", cycle, where,
             value[2:0], accepted - released);
  endtask

  // Reset the core alone in mid-traffic for exactly its minimum
  task automatic core_reset_at_minimum();
    int          short = load_case("short_pair");
    int          basic = load_case("basic");
    int          flag[$];
    int          during[$];
    int          after[$];
    int          fall;
    logic [31:0] value;
    logic [1:0]  response;
    bit          done;

    case_slices(short, 1, 1, flag);
    case_slices(basic, 0, 4, during);
    case_slices(basic, 3, 1, after);
    case_slices(basic, 0, 1, after);
    allow_cycles(traffic_cycles(flag) + traffic_cycles(during) + 3 * traffic_cycles(after) + 3000);

    // Set OVER_TARGET, which the core reset must keep
    send_and_drain(flag, 1'b0, "over-target slice ahead of the core reset");
    expect_register(REG_STATUS, 32'h1, 32'h1, "OVER_TARGET before the core reset");

    fork
      send_slices(during, 1'b0);
    join_none
    wait_mid_traffic(traffic_cycles(during), 1'b1);
    $display("NOTE cycle %0d: core reset for exactly %0d cycles in mid-traffic, slice %s record %0d in",
             cycle, CORE_RESET_CYCLES, slice_name(record_slice), record_index);
    rst_n = 1'b0;
    fall = cycle;

    // Read VERSION through the reset, and hold the next header on the port
    fork
      begin
        while (sender_busy)
          @(negedge clk);
        rec_tvalid = 1'b1;
        rec_tdata = records[slices[after[0]].first_record].data;
        rec_tlast = 1'b0;
      end
      begin
        lite_read(REG_VERSION, 0, value, response, done);
        if (!done || value !== VERSION_VALUE)
          fail($sformatf("read of VERSION during the core reset: done %b data %08h", done, value));
      end
    join
    wait_cycles(CORE_RESET_CYCLES - (cycle - fall));

    core_release_access(after, 32'h1, "core reset release in mid-traffic");
    drain(traffic_cycles(after) * 2);
    check_registers("after the core reset at its minimum");
  endtask

  // Hold both resets from time zero for exactly their minimum, from the simulator's start fill
  task automatic resets_together_from_random();
    int list[$];

    case_slices(load_case("basic"), 0, 2, list);
    rst_n = 1'b0;
    rst_lite_n = 1'b0;
    idle_core_inputs();
    idle_lite_inputs();
    idle_test_inputs();
    wait (clocks_running);
    allow_cycles(3 * traffic_cycles(list) + 2000);
    wait_cycles(2 * LITE_RESET_CYCLES);
    rst_lite_n = 1'b1;
    lite_reset_model(cycle);
    lite_abort = 1'b0;
    wait_cycles(CORE_RESET_CYCLES - 2 * LITE_RESET_CYCLES);
    $display("NOTE cycle %0d: both resets released after exactly %0d clk_lite and %0d clk cycles from the start state",
             cycle, LITE_RESET_CYCLES, CORE_RESET_CYCLES);
    core_release_access(list, 32'h0, "core reset release after the start state");
    expect_register(REG_VERSION, VERSION_VALUE, 32'hffff_ffff, "VERSION after both resets from the start state");
    expect_register(REG_CTRL, 32'h1, 32'h1, "CTRL after both resets from the start state");
    drain(traffic_cycles(list) * 2);
    check_registers("after both resets from the start state");
  endtask

  // Release each reset alone from the simulator's start fill, the core reset first
  task automatic resets_alone_from_random();
    int          list[$];
    logic [31:0] value;
    bit          together;
    int          accepted;
    int          released;

    case_slices(load_case("basic"), 0, 2, list);
    rst_n = 1'b0;
    rst_lite_n = 1'b1;
    idle_core_inputs();
    idle_lite_inputs();
    idle_test_inputs();
    wait (clocks_running);
    allow_cycles(3 * traffic_cycles(list) + 2000);

    // Reset the core alone, with the AXI4-Lite domain left as it started
    wait_cycles(CORE_RESET_CYCLES);
    rst_n = 1'b1;
    core_abort = 1'b0;
    $display("NOTE cycle %0d: core reset alone from the start state, %0d clk cycles", cycle, CORE_RESET_CYCLES);
    wait_cycles(2 * CORE_READY_CYCLES);

    // Reset the AXI4-Lite domain alone, with a read and a write offered from inside it
    rst_lite_n = 1'b0;
    wait_cycles(LITE_RESET_CYCLES);
    hold_read_write(REG_CTRL, REG_CTRL, 32'h0);
    wait_cycles(LITE_RESET_CYCLES);
    rst_lite_n = 1'b1;
    released = cycle;
    lite_reset_model(cycle);
    lite_abort = 1'b0;
    $display("NOTE cycle %0d: AXI4-Lite reset alone from the start state, %0d clk_lite cycles", cycle,
             LITE_RESET_CYCLES);
    lite_read_write(REG_CTRL, REG_CTRL, 32'h0, 4'h1, value, together, accepted);
    ctrl_enable = 1'b0;
    if (!together || value !== 32'h1)
      fail($sformatf("CTRL read with its write at the AXI4-Lite release: together %b, read %08h, not the reset value",
                     together, value));
    $display("NOTE cycle %0d: CTRL read and write accepted %0d clk cycles after the AXI4-Lite release", cycle,
             accepted - released);
    expect_register(REG_CTRL, 32'h0, 32'h1, "CTRL after the write at the AXI4-Lite release");
    expect_register(REG_VERSION, VERSION_VALUE, 32'hffff_ffff, "VERSION after the AXI4-Lite reset");
    write_register(REG_CTRL, 32'h1, 4'h1);

    send_and_drain(list, 1'b0, "slices after each reset alone from the start state");
    check_registers("after each reset alone from the start state");
  endtask

  // Reset the AXI4-Lite domain alone in mid-traffic for exactly its minimum
  task automatic lite_reset_at_minimum();
    int          basic = load_case("basic");
    int          during[$];
    int          after[$];
    int          released;
    logic [31:0] value;
    bit          together;
    int          accepted;

    case_slices(basic, 0, 2, during);
    case_slices(basic, 3, 1, after);
    allow_cycles(traffic_cycles(during) + 3 * traffic_cycles(after) + 2000);
    fork
      send_slices(during, 1'b0);
    join_none
    wait (sender_busy);
    while (sender_busy)
      @(negedge clk);

    // Reset while the output runs, with a read and a write offered from inside the reset
    $display("NOTE cycle %0d: AXI4-Lite reset for exactly %0d clk_lite cycles, %0d slices due out", cycle,
             LITE_RESET_CYCLES, expected.size() + (out_active ? 1 : 0));
    rst_lite_n = 1'b0;
    wait_cycles(LITE_RESET_CYCLES);
    hold_read_write(REG_CTRL, REG_STATUS, 32'h7);
    wait_cycles(LITE_RESET_CYCLES);

    // Release with a header, the read and the write offered at once
    rst_lite_n = 1'b1;
    released = cycle;
    lite_reset_model(cycle);
    lite_abort = 1'b0;
    fork
      send_slices(after, 1'b0);
    join_none
    lite_read_write(REG_CTRL, REG_STATUS, 32'h7, 4'h1, value, together, accepted);
    register_written(REG_STATUS, 32'h7, 4'h1, accepted);
    if (value !== 32'h1)
      fail($sformatf("CTRL read at the AXI4-Lite release returned %08h, not its reset value", value));
    $display("NOTE cycle %0d: read and write accepted %0d clk cycles after the AXI4-Lite release", cycle,
             accepted - released);
    drain(2 * (traffic_cycles(during) + traffic_cycles(after)));
    check_registers("after the AXI4-Lite reset at its minimum");
  endtask

  // Offer a slice's records until they transfer or the core reset closes the port. Unlike send_slice,
  // this keeps offering after the core reset pin falls, because the port may still take records then.
  task automatic offer_records(int slice);
    int low = 0;
    burst_count++;
    sender_busy = 1'b1;
    for (int r = 0; r < slices[slice].records && low <= CORE_READY_CYCLES; r++) begin
      rec_tvalid = 1'b1;
      rec_tdata = records[slices[slice].first_record + r].data;
      rec_tlast = r == slices[slice].records - 1;
      record_slice = slice;
      record_index = r;
      record_burst = burst_count;
      record_timed = 1'b0;
      do begin
        @(negedge clk);
        low = rst_n === 1'b1 ? 0 : low + 1;
      end while (!record_fire && low <= CORE_READY_CYCLES);
    end
    idle_core_inputs();
    sender_busy = 1'b0;
  endtask

  // Sweep one reset across the transfer of one core event

  localparam int SWEEP_SLICE_IN = 0;
  localparam int SWEEP_SLICE_OUT = 1;
  localparam int SWEEP_LEAD = 40;

  function automatic string pick(bit first, string yes, string no);
    return first ? yes : no;
  endfunction

  // Returns a character for the trial: - no event at the port, 0 not counted, 1 counted
  task automatic window_trial(bit core, int kind, int slice, int offset, output byte outcome);
    int          list[$] = {slice};
    int          flag = slices[slice].status == 2 ? 1 : 0;
    logic [31:0] descriptor = beats[slices[slice].first_beat].data[31:0];
    logic [7:0]  counter = kind == SWEEP_SLICE_OUT ? REG_SLICES_OUT : REG_SLICES_IN;
    int          low_cycles = core ? CORE_RESET_CYCLES : 2 * LITE_RESET_CYCLES;
    int          certain = core ? CORE_RESET_CYCLES : EVENT_MARGIN;
    logic [31:0] count_before;
    logic [31:0] descriptor_before;
    logic [31:0] count_after;
    logic [31:0] status_after;
    logic [31:0] descriptor_after;
    int          fall_edge;
    int          event_edge;
    int          flag_edge;
    int          waited = 0;
    int          delta;
    string       where;

    // Clear the registers
    write_register(REG_COUNTER_CLEAR, 32'h3, 4'h1);
    write_register(REG_STATUS, 32'h7, 4'h1);
    wait_cycles(EVENT_MARGIN);
    read_register(counter, count_before);
    read_register(REG_LAST_DESCRIPTOR, descriptor_before);

    // Queue the slice's beats behind a low ready
    if (kind == SWEEP_SLICE_OUT) begin
      ready_mode = READY_LOW;
      send_slices(list, 1'b0);
      while (bs_tvalid !== 1'b1 && waited < 4000) begin
        waited++;
        @(negedge clk);
      end
      wait_cycles(8);
    end

    // Plan the event for a fixed edge after a clk_lite edge, and drop the reset pin offset edges later
    lite_tick();
    record_last_edge = -1;
    beat_first_edge = -1;
    beat_last_edge = -1;
    fork
      begin
        if (kind == SWEEP_SLICE_OUT) begin
          wait_cycles(SWEEP_LEAD - 3);
          @(posedge clk);
          ready_mode = READY_HIGH;
        end else begin
          wait_cycles(SWEEP_LEAD - 2);
          offer_records(slice);
        end
      end
      begin
        wait_cycles(SWEEP_LEAD + offset);
        fall_edge = window_edge;
        if (core)
          rst_n = 1'b0;
        else
          rst_lite_n = 1'b0;
        wait_cycles(low_cycles);
        if (core) begin
          while (sender_busy)
            @(negedge clk);
          idle_core_inputs();
          rst_n = 1'b1;
          core_abort = 1'b0;
        end else begin
          rst_lite_n = 1'b1;
          lite_reset_model(cycle);
          lite_abort = 1'b0;
        end
      end
    join
    ready_mode = READY_HIGH;

    // Wait for the event, which only a core reset can stop
    waited = 0;
    while (!core && (kind == SWEEP_SLICE_OUT ? beat_last_edge : record_last_edge) < 0 && waited < 400) begin
      waited++;
      @(negedge clk);
    end
    wait_cycles(EVENT_MARGIN);

    // Read back what was counted
    read_register(counter, count_after);
    read_register(REG_STATUS, status_after);
    read_register(REG_LAST_DESCRIPTOR, descriptor_after);
    event_edge = kind == SWEEP_SLICE_OUT ? beat_last_edge : record_last_edge;
    flag_edge = kind == SWEEP_SLICE_OUT ? beat_first_edge : -1;
    delta = core ? int'(count_after - count_before) : int'(count_after);
    where = $sformatf("%s at offset %0d from %s", pick(core, "rst_n", "rst_lite_n"), offset,
                      pick(kind == SWEEP_SLICE_OUT, "a slice's last beat", "a slice's last record"));
    if (event_edge < 0)
      outcome = "-";
    else
      outcome = delta == 1 ? "1" : "0";

    // Check the count
    if (delta != 0 && delta != 1)
      fail($sformatf("%s: %s reads %0d after %0d, one event counted %0d times", where,
                     pick(kind == SWEEP_SLICE_OUT, "SLICES_OUT", "SLICES_IN"), count_after, count_before, delta));
    if (event_edge < 0 && (core ? delta != 0 : 1'b1))
      fail($sformatf("%s: %s, yet the counter moved by %0d", where,
                     pick(core, "the event never reached the port", "the core stopped during an AXI4-Lite reset"),
                     delta));
    if (core && event_edge >= 0 && fall_edge - event_edge >= certain && delta != 1)
      fail($sformatf("%s: event %0d cycles before the reset, counter moved by %0d", where, fall_edge - event_edge,
                     delta));
    if (!core && event_edge > fall_edge + low_cycles + certain && delta != 1)
      fail($sformatf("%s: event %0d cycles after the release, counted %0d times", where,
                     event_edge - fall_edge - low_cycles, delta));
    if (!core && event_edge >= 0 && fall_edge - event_edge > certain && delta != 0)
      fail($sformatf("%s: event %0d cycles before the AXI4-Lite reset, still counted after it", where,
                     fall_edge - event_edge));

    // Check the flag and descriptor of a sent slice
    if (kind == SWEEP_SLICE_OUT) begin
      logic [31:0] reset_descriptor = core ? descriptor_before : 32'h0;
      if ((status_after[2:0] & ~3'(1 << flag)) != 0)
        fail($sformatf("%s: STATUS reads %03b, only bit %0d can be set", where, status_after[2:0], flag));
      if (descriptor_after !== descriptor && descriptor_after !== reset_descriptor)
        fail($sformatf("%s: LAST_DESCRIPTOR reads %08h, neither %08h nor %08h", where, descriptor_after, descriptor,
                       reset_descriptor));
      if (flag_edge < 0 && (status_after[flag] || descriptor_after !== reset_descriptor))
        fail($sformatf("%s: no beat sent, yet STATUS reads %03b and LAST_DESCRIPTOR %08h", where,
                       status_after[2:0], descriptor_after));
      if ((core ? flag_edge >= 0 && fall_edge - flag_edge >= certain : flag_edge > fall_edge + low_cycles + certain)
          && (!status_after[flag] || descriptor_after !== descriptor))
        fail($sformatf("%s: descriptor settled, yet STATUS reads %03b and LAST_DESCRIPTOR %08h", where,
                       status_after[2:0], descriptor_after));
      if (!core && flag_edge >= 0 && fall_edge - flag_edge > certain
          && (status_after[flag] || descriptor_after !== 32'h0))
        fail($sformatf("%s: descriptor sent before the AXI4-Lite reset, yet STATUS reads %03b and LAST_DESCRIPTOR %08h",
                       where, status_after[2:0], descriptor_after));
    end
    drain(traffic_cycles(list) * 2);
  endtask

  task automatic reset_window_sweep(bit core);
    int    picked[$];
    int    offsets[$];
    string name = pick(core, "rst_n", "rst_lite_n");

    case_slices(load_case("short_pair"), 1, 1, picked);
    if (picked.size() == 0) begin
      not_checked({name, " across event transfers: no short_pair slice 1"});
      return;
    end

    // Sweep every cycle of the window, and one offset past each edge where the outcome is settled
    if (core) begin
      for (int offset = -10; offset <= 10; offset++)
        offsets.push_back(offset);
      offsets.push_back(CORE_RESET_CYCLES + 1);
    end else begin
      offsets.push_back(-2 * LITE_RESET_CYCLES - EVENT_MARGIN - 2);
      for (int offset = -24; offset <= 8; offset++)
        offsets.push_back(offset);
      offsets.push_back(EVENT_MARGIN + 2);
    end

    for (int kind = SWEEP_SLICE_IN; kind <= SWEEP_SLICE_OUT; kind++) begin
      string outcomes = "";
      allow_cycles(offsets.size() * (4 * traffic_cycles(picked) + 600));
      foreach (offsets[i]) begin
        byte outcome;
        window_trial(core, kind, picked[0], offsets[i], outcome);
        outcomes = $sformatf("%s%c", outcomes, outcome);
      end
      $display("NOTE cycle %0d: %s swept across %s, offsets %0d to %0d: %s", cycle, name,
               pick(kind == SWEEP_SLICE_OUT, "SLICES_OUT and STATUS", "SLICES_IN"), offsets[0],
               offsets[offsets.size() - 1], outcomes);
    end

    // Check traffic after the sweep
    begin
      int list[$];
      case_slices(load_case("basic"), 0, 2, list);
      send_and_drain(list, 1'b1, {"slices after the ", name, " sweep"});
      check_registers({"after the ", name, " sweep"});
    end
  endtask

  initial begin : main
    string       name;
    int unsigned seed;

    if (!$value$plusargs("test=%s", name))
      name = "basic";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    test_name = name;
    seed_random(seed);
    if ($test$plusargs("intervals"))
      verbose_intervals = 1'b1;
    $display("NOTE run %s, seed %0d", name, seed);

    case (name)
      "basic": run_basic();
      "workload": run_workload();
      "stalls": run_stalls();
      "errors": run_errors();
      "padded": run_padded();
      "wpp": run_wpp();
      "every_pass": run_every_pass();
      "every_pass_stalls": run_every_pass_stalls();
      "long_codes": run_long_codes();
      "held_output": run_held_output();
      "malformed": run_malformed();
      "lite": run_lite();
      "reset_core": begin
        resets_together_from_random();
        run_reset_core();
        core_reset_at_minimum();
        reset_window_sweep(1'b1);
      end
      "reset_lite": begin
        resets_alone_from_random();
        run_reset_lite();
        lite_reset_at_minimum();
        reset_window_sweep(1'b0);
      end
      "reset_both": run_reset_both();
      default: fail($sformatf("unknown test %s", name));
    endcase
    finish_run();
  end

endmodule
