// Clock gate with scan enable, which the Liberty-derived cell models leave out
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable;

  // Enable latch, open while the clock is low
  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      enable <= GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
