// Complex rotation by a twiddle pair at scale 2^11, in two cycles.
// Each product is formed in two parts, by the twiddle's upper seven bits and
// by its lower six, so that the first cycle holds 16x7 multipliers only. The
// second cycle adds the parts, rounds and saturates.
module cmul_twiddle (
  input  logic clk,
  input  logic signed [15:0] x_re,
  input  logic signed [15:0] x_im,
  input  logic signed [12:0] w_re,
  input  logic signed [12:0] w_im,
  output logic signed [15:0] y_re,
  output logic signed [15:0] y_im
);

  // Twiddle parts stay within +-2048, so 22 bits hold every partial product
  logic signed [21:0] rr_high;
  logic signed [21:0] rr_low;
  logic signed [21:0] ii_high;
  logic signed [21:0] ii_low;
  logic signed [21:0] ri_high;
  logic signed [21:0] ri_low;
  logic signed [21:0] ir_high;
  logic signed [21:0] ir_low;
  logic signed [6:0] w_re_high;
  logic signed [6:0] w_re_low;
  logic signed [6:0] w_im_high;
  logic signed [6:0] w_im_low;
  logic signed [28:0] sum_re;
  logic signed [28:0] sum_im;

  // Partial products
  assign w_re_high = w_re[12:6];
  assign w_re_low = {1'b0, w_re[5:0]};
  assign w_im_high = w_im[12:6];
  assign w_im_low = {1'b0, w_im[5:0]};

  always_ff @(posedge clk) begin
    rr_high <= x_re * w_re_high;
    rr_low <= x_re * w_re_low;
    ii_high <= x_im * w_im_high;
    ii_low <= x_im * w_im_low;
    ri_high <= x_re * w_im_high;
    ri_low <= x_re * w_im_low;
    ir_high <= x_im * w_re_high;
    ir_low <= x_im * w_re_low;
  end

  // Sum, round and saturate
  assign sum_re = ((29'(rr_high) - 29'(ii_high)) <<< 6) + 29'(rr_low) - 29'(ii_low) + 29'sd1024;
  assign sum_im = ((29'(ri_high) + 29'(ir_high)) <<< 6) + 29'(ri_low) + 29'(ir_low) + 29'sd1024;

  always_ff @(posedge clk) begin
    y_re <= saturate(sum_re[28:11]);
    y_im <= saturate(sum_im[28:11]);
  end

  function automatic logic signed [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'sd32767;
    end
    if (value < -18'sd32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

endmodule
