// the kit's own clock-gate model drives its latch through timing-check nets,
// which a simulator without timing checks leaves undriven
module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  reg enable;

  always_latch
    if (!CLK) enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
