// Clock gate stand-in for the prover

// The prover takes one clock, so the gate passes it on unchanged and the
// entry size registers behind it load in every cycle. Neither property reads
// them.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  assign GCLK = CLK;

endmodule
