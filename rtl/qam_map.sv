// QAM mapping of one stream value of b bits. The first cycle splits the value
// into its I and Q parts, Gray-decodes them into odd levels and folds the
// rectangle of an odd b of 5 or more into a cross; the second scales the
// levels to 8 bits with the constant of b, so that every constellation has
// the same mean power. The inputs are taken at the clock edge and the outputs
// are combinational from the level registers.
module qam_map (
  input  logic clk,
  input  logic [3:0] bits,
  input  logic [11:0] value,
  output logic [7:0] value_i,
  output logic [7:0] value_q
);

  // Part widths
  logic [2:0] bits_i;
  logic [2:0] bits_q;
  logic [5:0] part_i;
  logic [5:0] part_q;

  assign bits_i = 3'((bits + 4'd1) >> 1);
  assign bits_q = 3'(bits >> 1);
  assign part_i = 6'(value) & ((6'd1 << bits_i) - 6'd1);
  assign part_q = 6'(value >> bits_i) & ((6'd1 << bits_q) - 6'd1);

  // Gray decode
  logic [5:0] binary_i;
  logic [5:0] binary_q;

  always_comb begin
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      binary_i[bit_index] = ^(part_i >> bit_index);
      binary_q[bit_index] = ^(part_q >> bit_index);
    end
  end

  // Odd levels
  logic signed [7:0] level_i;
  logic signed [7:0] level_q;

  assign level_i = $signed({1'b0, binary_i, 1'b0}) - $signed({1'b0, (7'd1 << bits_i) - 7'd1});
  assign level_q = (bits_q == '0) ? 8'sd0 : $signed({1'b0, binary_q, 1'b0}) - $signed({1'b0, (7'd1 << bits_q) - 7'd1});

  // Cross folding
  logic cross_shape;
  logic [6:0] magnitude_i;
  logic [6:0] magnitude_q;
  logic [6:0] fold_limit;
  logic [6:0] fold_step;
  logic signed [7:0] folded_i;
  logic signed [7:0] folded_q;

  assign cross_shape = bits[0] && (bits >= 4'd5);
  assign magnitude_i = 7'(level_i[7] ? -level_i : level_i);
  assign magnitude_q = 7'(level_q[7] ? -level_q : level_q);
  assign fold_step = 7'd1 << (bits_q - 3'd1);
  assign fold_limit = 7'd3 << (bits_q - 3'd1);

  always_comb begin
    folded_i = level_i;
    folded_q = level_q;
    if (cross_shape && (magnitude_i > fold_limit)) begin
      folded_i = level_i[7] ? -$signed({1'b0, magnitude_q}) : $signed({1'b0, magnitude_q});
      folded_q = level_q[7] ? -$signed({1'b0, magnitude_i - fold_step}) : $signed({1'b0, magnitude_i - fold_step});
    end
  end

  // Scale per b
  logic [12:0] scale;

  always_comb begin
    case (bits)
      4'd1: scale = 13'd4096;
      4'd2: scale = 13'd2896;
      4'd3: scale = 13'd1672;
      4'd4: scale = 13'd1295;
      4'd5: scale = 13'd916;
      4'd6: scale = 13'd632;
      4'd7: scale = 13'd452;
      4'd8: scale = 13'd314;
      4'd9: scale = 13'd225;
      4'd10: scale = 13'd157;
      4'd11: scale = 13'd113;
      default: scale = 13'd78;
    endcase
  end

  // Level registers
  logic signed [7:0] stored_i;
  logic signed [7:0] stored_q;
  logic [12:0] stored_scale;

  always_ff @(posedge clk) begin
    stored_i <= folded_i;
    stored_q <= folded_q;
    stored_scale <= scale;
  end

  // Scaling with rounding half up
  logic signed [21:0] product_i;
  logic signed [21:0] product_q;
  logic signed [21:0] rounded_i;
  logic signed [21:0] rounded_q;

  assign product_i = stored_i * $signed({1'b0, stored_scale});
  assign product_q = stored_q * $signed({1'b0, stored_scale});
  assign rounded_i = (product_i + 22'sd32) >>> 6;
  assign rounded_q = (product_q + 22'sd32) >>> 6;
  assign value_i = rounded_i[7:0];
  assign value_q = rounded_q[7:0];

endmodule
