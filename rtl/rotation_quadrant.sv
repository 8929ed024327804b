// Twiddle pair of W^e from its octant entry and quadrant
module rotation_quadrant (
  input  logic [1:0] quadrant,
  input  logic exact,
  input  logic swap,
  input  logic signed [11:0] cosine,
  input  logic signed [11:0] sine,
  output logic signed [12:0] w_re,
  output logic signed [12:0] w_im
);

  logic signed [12:0] c;
  logic signed [12:0] s;

  // Multiples of j use 2048, so the general rotation gives j^q exactly
  always_comb begin
    if (exact) begin
      c = 13'sd2048;
      s = 13'sd0;
    end else if (swap) begin
      c = 13'(sine);
      s = 13'(cosine);
    end else begin
      c = 13'(cosine);
      s = 13'(sine);
    end
  end

  always_comb begin
    case (quadrant)
      2'd0: begin
        w_re = c;
        w_im = s;
      end
      2'd1: begin
        w_re = -s;
        w_im = c;
      end
      2'd2: begin
        w_re = -c;
        w_im = -s;
      end
      default: begin
        w_re = s;
        w_im = -c;
      end
    endcase
  end

endmodule
