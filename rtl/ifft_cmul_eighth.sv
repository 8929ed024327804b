// Rotation by W^(512 m), m = 0 to 7, in two cycles. An odd m turns by the
// eighth root (1448 + j 1448) / 2048 and an even m by 1 at scale 2048, which
// the twiddle rule makes exact, and then by j^(m/2). The two products are
// P = 1448 (x_re - x_im) and Q = 1448 (x_re + x_im), or 2048 x_re and
// 2048 x_im, and j^(m/2) only swaps and negates them.
module ifft_cmul_eighth (
  input  logic clk,
  input  logic [2:0] eighths,
  input  logic signed [15:0] x_re,
  input  logic signed [15:0] x_im,
  output logic signed [15:0] y_re,
  output logic signed [15:0] y_im
);

  logic signed [16:0] difference;
  logic signed [16:0] sum;
  logic signed [16:0] p_base;
  logic signed [19:0] p_five;
  logic signed [16:0] q_base;
  logic signed [19:0] q_five;
  logic [1:0] quadrant;
  logic signed [16:0] re_base;
  logic signed [19:0] re_five;
  logic signed [16:0] im_base;
  logic signed [19:0] im_five;
  logic re_negate;
  logic im_negate;

  // Each product is kept as a base w and its multiple f = 5 w, and formed as
  // 2048 w - 120 f = 1448 w in the second cycle
  assign difference = 17'(x_re) - 17'(x_im);
  assign sum = 17'(x_re) + 17'(x_im);

  always_comb begin
    if (eighths[0]) begin
      p_base = difference;
      p_five = 20'(difference) + (20'(difference) <<< 2);
      q_base = sum;
      q_five = 20'(sum) + (20'(sum) <<< 2);
    end else begin
      p_base = 17'(x_re);
      p_five = '0;
      q_base = 17'(x_im);
      q_five = '0;
    end
  end

  // Turn by j^q, which swaps the products for odd q and negates them
  assign quadrant = eighths[2:1];

  always_ff @(posedge clk) begin
    re_base <= quadrant[0] ? q_base : p_base;
    re_five <= quadrant[0] ? q_five : p_five;
    im_base <= quadrant[0] ? p_base : q_base;
    im_five <= quadrant[0] ? p_five : q_five;
    re_negate <= quadrant == 2'd1 || quadrant == 2'd2;
    im_negate <= quadrant[1];
  end

  always_ff @(posedge clk) begin
    y_re <= product(re_base, re_five, re_negate);
    y_im <= product(im_base, im_five, im_negate);
  end

  // Product, negated on request, rounded and saturated
  function automatic logic signed [15:0] product(
    input logic signed [16:0] base,
    input logic signed [19:0] five,
    input logic negate
  );
    logic signed [28:0] term_base;
    logic signed [28:0] term_high;
    logic signed [28:0] term_low;
    logic signed [28:0] rounded;
    logic signed [17:0] scaled;
    term_base = 29'(base) <<< 11;
    term_high = 29'(five) <<< 7;
    term_low = 29'(five) <<< 3;
    if (negate) begin
      rounded = -term_base + term_high - term_low + 29'sd1024;
    end else begin
      rounded = term_base - term_high + term_low + 29'sd1024;
    end
    scaled = rounded[28:11];
    if (scaled > 18'sd32767) begin
      return 16'sd32767;
    end
    if (scaled < -18'sd32768) begin
      return -16'sd32768;
    end
    return scaled[15:0];
  endfunction

endmodule
