// Clock gate cell for the proofs

// The latch is open while CLK is low, as in the library cell, so that the
// proofs see the gated clocks edge for edge.
module sg13g2_slgcp_1 (
  input  GATE,
  input  SCE,
  input  CLK,
  output GCLK
);

  reg enable_latch;

  always @*
    if (!CLK)
      enable_latch = GATE | SCE;

  assign GCLK = CLK & enable_latch;

endmodule
