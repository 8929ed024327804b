// Delay line of DEPTH samples in flip-flops
module ifft_delay_flops #(
  parameter int DEPTH = 1
) (
  input  logic clk,
  input  logic [31:0] delay_in,
  output logic [31:0] delay_out
);

  logic [31:0] taps [DEPTH];

  always_ff @(posedge clk) begin
    taps[0] <= delay_in;
    for (int i = 1; i < DEPTH; i++) begin
      taps[i] <= taps[i-1];
    end
  end

  assign delay_out = taps[DEPTH-1];

endmodule
