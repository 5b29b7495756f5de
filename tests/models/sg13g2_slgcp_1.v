// Clock gate cell model
module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK,
  input  wire SCE
);

  reg enable_latched;

  // hold the enable while the clock is high
  always @(CLK or GATE or SCE)
    if (!CLK) enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;

endmodule
