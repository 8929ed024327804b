// Pseudo-random BPSK sign of both streams of one carrier, three cycles late
module bpsk_sign (
  input  logic clk,
  input  logic [7:0] symbol,
  input  logic [10:0] carrier,
  output logic negative0,
  output logic negative1
);

  // The first round of n * 4096 + s * 2048 + c splits into a carrier term,
  // a symbol term (n * 40503 mod 256 is n * 55 mod 256) and a stream step of
  // 2048 * 40503 mod 2^20
  localparam logic [19:0] MULTIPLIER = 20'd40503;
  localparam logic [19:0] OFFSET = 20'd370085;
  localparam logic [19:0] STREAM_STEP = 20'd112640;

  // First round terms
  logic [19:0] carrier_term;
  logic [19:0] symbol_term;

  always_ff @(posedge clk) begin
    carrier_term <= 20'(carrier) * MULTIPLIER;
    symbol_term <= {8'(symbol * 8'd55), 12'd0} + OFFSET;
  end

  // First round per stream
  logic [19:0] first0;
  logic [19:0] first1;

  always_ff @(posedge clk) begin
    first0 <= carrier_term + symbol_term;
    first1 <= carrier_term + symbol_term + STREAM_STEP;
  end

  // Second round, of which only bit 19 is kept
  logic [19:0] mixed0;
  logic [19:0] mixed1;

  assign mixed0 = (first0 ^ (first0 >> 10)) * MULTIPLIER;
  assign mixed1 = (first1 ^ (first1 >> 10)) * MULTIPLIER;

  always_ff @(posedge clk) begin
    negative0 <= mixed0[19];
    negative1 <= mixed1[19];
  end

endmodule
