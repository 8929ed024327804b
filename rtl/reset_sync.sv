// Reset synchronizer, asynchronous assert and synchronous release
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan controls the reset straight from the pin
  reset_mux u_scan_mux (
    .rst0_n    (stage2),
    .rst1_n    (rst_in_n),
    .select    (scan_mode),
    .rst_out_n (rst_out_n)
  );

endmodule
