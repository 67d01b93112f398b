// Reset synchronizer

module mpre_reset_sync (
  input  logic clk,
  input  logic reset_n_pin,
  input  logic test_mode,
  output logic reset_n
);

  logic first_stage;
  logic second_stage;
  logic test_mode_n;

  // Synchronize both edges, so that no reset edge reaches logic untimed
  always_ff @(posedge clk) begin
    first_stage <= reset_n_pin;
    second_stage <= first_stage;
  end

  // Hand the reset to the pin in test mode, so that ATPG controls it. Kit
  // cells make the choice, so that test_mode held low cuts the pin off from
  // the logic in timing and in the crossing search; merged into the logic
  // behind it, the choice left the pin a path past the synchronizer.
  INVx1_ASAP7_75t_R u_test_invert (
    .A(test_mode),
    .Y(test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_test_select (
    .A1(test_mode),
    .A2(reset_n_pin),
    .B1(test_mode_n),
    .B2(second_stage),
    .Y(reset_n)
  );

endmodule
