// Clock gate model

module sg13g2_lgcp_1 (
  input  CLK,
  input  GATE,
  output GCLK
);

  reg enable;

  // Latch the enable while the clock is low
  always @*
    if (!CLK)
      enable = GATE;

  assign GCLK = CLK & enable;

endmodule
