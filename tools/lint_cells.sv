// Ports of the clock gate cell, which has no model from its Liberty
module sg13g2_slgcp_1 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);
endmodule
