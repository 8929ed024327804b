// Toggle synchronizer receiver, one pulse per change of the remote toggle
module mac_if_toggle_receiver (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic toggle,
  output logic pulse
);

  logic toggle_sync;
  logic reference;

  sync_bit u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (toggle),
    .q     (toggle_sync)
  );

  // The reference follows the input all the time, so a change seen while
  // the receiving side is disabled or in reset is absorbed, not delivered late
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference <= 1'b0;
    end else begin
      reference <= toggle_sync;
    end
  end

  assign pulse = enable & (toggle_sync ^ reference);

endmodule
