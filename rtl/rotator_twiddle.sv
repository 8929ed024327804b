// Twiddle factor W^e for an exponent that is a multiple of 32
module rotator_twiddle (
  input  logic [6:0] exponent,
  output logic signed [12:0] twiddle_re,
  output logic signed [12:0] twiddle_im
);

  // Octant table of cosine and sine at f = 32 k for k = 0 to 16; k = 0 holds
  // 2048, which makes the general rotation the exact multiple of j that
  // f = 0 asks for
  logic [4:0] octant;
  logic [4:0] folded;
  logic [23:0] entry;
  logic signed [12:0] cosine;
  logic signed [12:0] sine;
  logic signed [12:0] c;
  logic signed [12:0] s;

  assign octant = exponent[4:0];
  assign folded = (octant > 5'd16) ? 5'd0 - octant : octant;

  always_comb begin
    case (folded)
      5'd0: entry = {12'd2048, 12'd0};
      5'd1: entry = {12'd2046, 12'd100};
      5'd2: entry = {12'd2038, 12'd201};
      5'd3: entry = {12'd2026, 12'd301};
      5'd4: entry = {12'd2009, 12'd400};
      5'd5: entry = {12'd1987, 12'd498};
      5'd6: entry = {12'd1960, 12'd595};
      5'd7: entry = {12'd1928, 12'd690};
      5'd8: entry = {12'd1892, 12'd784};
      5'd9: entry = {12'd1851, 12'd876};
      5'd10: entry = {12'd1806, 12'd965};
      5'd11: entry = {12'd1757, 12'd1053};
      5'd12: entry = {12'd1703, 12'd1138};
      5'd13: entry = {12'd1645, 12'd1220};
      5'd14: entry = {12'd1583, 12'd1299};
      5'd15: entry = {12'd1517, 12'd1375};
      default: entry = {12'd1448, 12'd1448};
    endcase
  end

  assign cosine = $signed({1'b0, entry[23:12]});
  assign sine = $signed({1'b0, entry[11:0]});

  // Upper half of the quadrant swaps cosine and sine
  assign c = (octant > 5'd16) ? sine : cosine;
  assign s = (octant > 5'd16) ? cosine : sine;

  // Quadrant
  always_comb begin
    case (exponent[6:5])
      2'd0: {twiddle_re, twiddle_im} = {c, s};
      2'd1: {twiddle_re, twiddle_im} = {-s, c};
      2'd2: {twiddle_re, twiddle_im} = {-c, -s};
      default: {twiddle_re, twiddle_im} = {s, -c};
    endcase
  end

endmodule
