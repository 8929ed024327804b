// Rotator. Point p is turned by W^e with e = (-p G) mod 4096, which delays
// the IFFT output cyclically by G samples so that the guard samples come out
// first. G is a multiple of 32, so e is too, and the factors come from a
// 17-entry octant table. One cycle finds the factor, and the general
// rotation takes two more.
module rotator (
  input  logic clk,
  input  logic rst_dp_n,
  input  logic scan_en,
  input  logic [10:0] cfg_guard,

  // Points from the precoder
  input  logic z_valid,
  input  logic z_first,
  input  logic [11:0] z_point,
  input  logic [15:0] z_re,
  input  logic [15:0] z_im,

  // IFFT input
  output logic x_valid,
  output logic x_first,
  output logic [15:0] x_re,
  output logic [15:0] x_im,
  output logic idle
);

  // Valid
  logic [1:0] stage_valid;
  logic active;
  logic data_clk;

  assign active = z_valid || (|stage_valid);

  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      stage_valid <= '0;
      x_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[0], z_valid};
      x_valid <= stage_valid[1];
    end
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // Exponent in units of 32 and its factor
  logic [6:0] shift_product;
  logic [6:0] exponent;
  logic signed [12:0] twiddle_re;
  logic signed [12:0] twiddle_im;

  assign shift_product = 7'(z_point[6:0] * cfg_guard[10:5]);
  assign exponent = 7'd0 - shift_product;

  rotator_twiddle u_twiddle (
    .exponent   (exponent),
    .twiddle_re (twiddle_re),
    .twiddle_im (twiddle_im)
  );

  logic signed [15:0] point_re;
  logic signed [15:0] point_im;
  logic signed [12:0] factor_re;
  logic signed [12:0] factor_im;
  logic [1:0] first_delay;

  always_ff @(posedge data_clk) begin
    point_re <= z_re;
    point_im <= z_im;
    factor_re <= twiddle_re;
    factor_im <= twiddle_im;
    first_delay <= {first_delay[0], z_first};
    x_first <= first_delay[1];
  end

  // General rotation, products in one cycle and sums in the next
  cmul_twiddle u_rotation (
    .clk  (data_clk),
    .x_re (point_re),
    .x_im (point_im),
    .w_re (factor_re),
    .w_im (factor_im),
    .y_re (x_re),
    .y_im (x_im)
  );

  assign idle = !active && !x_valid;

endmodule
