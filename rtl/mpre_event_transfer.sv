// Core events to the AXI4-Lite domain

module mpre_event_transfer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Phase of clk_lite, a register that toggles on every clk_lite edge
  input  logic        lite_toggle,

  // Core events
  input  logic        slice_in,
  input  logic        record_error,

  // Output events, as they transfer on bs_*, and the descriptor while it is offered
  input  logic        slice_out,
  input  logic        over_target,
  input  logic        failed,
  input  logic        descriptor_sent,
  input  logic        descriptor_offered,
  input  logic [31:0] descriptor,

  // Held for two clk cycles from a clk_lite edge
  output logic [1:0]  xfer_slices_in,
  output logic [1:0]  xfer_slices_out,
  output logic [2:0]  xfer_status,
  output logic        xfer_descriptor_valid,
  output logic [31:0] xfer_descriptor
);

  // Register the output events before any other use. They depend on bs_tready
  // through the cycle, so the port reaches only these D pins, and the descriptor
  // is copied while it is offered, with a gate that no port drives.
  logic        sent_slice_out;
  logic        sent_over_target;
  logic        sent_failed;
  logic        sent_descriptor;
  logic [31:0] sent_descriptor_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_slice_out <= 1'b0;
      sent_over_target <= 1'b0;
      sent_failed <= 1'b0;
      sent_descriptor <= 1'b0;
    end else begin
      sent_slice_out <= slice_out;
      sent_over_target <= over_target;
      sent_failed <= failed;
      sent_descriptor <= descriptor_sent;
    end
  end

  logic offered_clk;

  mpre_clock_gate u_offered_gate (
    .clk(clk),
    .enable(descriptor_offered),
    .test_enable(scan_en),
    .gated_clk(offered_clk)
  );

  always_ff @(posedge offered_clk) begin
    sent_descriptor_value <= descriptor;
  end

  // Find the clk edges that are clk_lite edges
  logic toggle_sample;
  logic toggle_last;
  logic lite_edge_next;

  // Keep these out of the core reset, so that the phase is right in the first cycle after it
  always_ff @(posedge clk) begin
    toggle_sample <= lite_toggle;
    toggle_last <= toggle_sample;
  end

  assign lite_edge_next = toggle_sample ^ toggle_last;

  // Keep the events of the first cycle of each clk_lite period
  logic        slice_in_early;
  logic        slice_out_early;
  logic [2:0]  status_early;
  logic        descriptor_early;
  logic [31:0] descriptor_early_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_in_early <= 1'b0;
      slice_out_early <= 1'b0;
      status_early <= '0;
      descriptor_early <= 1'b0;
    end else begin
      slice_in_early <= slice_in;
      slice_out_early <= sent_slice_out;
      status_early <= {record_error, sent_failed, sent_over_target};
      descriptor_early <= sent_descriptor;
    end
  end

  logic early_clk;

  mpre_clock_gate u_early_gate (
    .clk(clk),
    .enable(sent_descriptor),
    .test_enable(scan_en),
    .gated_clk(early_clk)
  );

  always_ff @(posedge early_clk) begin
    descriptor_early_value <= sent_descriptor_value;
  end

  // Hand over both cycles at the clk_lite edge. The reset waits for that edge
  // too, because clk_lite samples these registers on a two-cycle path.
  always_ff @(posedge clk) begin
    if (lite_edge_next) begin
      if (!rst_n) begin
        xfer_slices_in <= '0;
        xfer_slices_out <= '0;
        xfer_status <= '0;
        xfer_descriptor_valid <= 1'b0;
      end else begin
        xfer_slices_in <= {1'b0, slice_in_early} + {1'b0, slice_in};
        xfer_slices_out <= {1'b0, slice_out_early} + {1'b0, sent_slice_out};
        xfer_status <= status_early | {record_error, sent_failed, sent_over_target};
        xfer_descriptor_valid <= descriptor_early | sent_descriptor;
      end
    end
  end

  logic xfer_clk;

  mpre_clock_gate u_xfer_gate (
    .clk(clk),
    .enable(lite_edge_next & (sent_descriptor | descriptor_early)),
    .test_enable(scan_en),
    .gated_clk(xfer_clk)
  );

  always_ff @(posedge xfer_clk) begin
    xfer_descriptor <= sent_descriptor ? sent_descriptor_value : descriptor_early_value;
  end

endmodule
