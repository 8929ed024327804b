// Radix-2 single-path delay feedback stage STAGE, with span h = 2^(STAGE-1).
// The first h samples of each 2h block go into the delay line, and each of
// the next h meets its partner at the delay output, leaves as a + b and sends
// a - b into the delay line. The delay line runs in every cycle, so the lower
// results leave h cycles later whether or not input follows, and the stage
// drains on its own after a symbol.
module ifft_stage #(
  parameter int STAGE = 1,
  parameter bit TURN_J = 1'b0,
  parameter int AHEAD = 0
) (
  input  logic clk,
  input  logic rst_n,

  input  logic in_valid,
  input  logic in_first,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,

  output logic [31:0] delay_in,
  input  logic [31:0] delay_out,

  output logic out_valid,
  output logic out_first,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im,
  output logic out_ahead,
  output logic active
);

  localparam int HALF = 1 << (STAGE - 1);
  localparam int DRAIN_BITS = STAGE;
  localparam bit ROUND = STAGE % 2 == 1;

  logic [11:0] position;
  logic lower;
  logic turn;
  logic [DRAIN_BITS-1:0] drain;
  logic signed [16:0] a_re;
  logic signed [16:0] a_im;
  logic b_im_minimum;
  logic signed [16:0] sum_operand_re;
  logic signed [16:0] sum_operand_im;
  logic signed [16:0] difference_operand_re;
  logic signed [16:0] difference_operand_im;
  logic sum_carry_re;
  logic difference_carry_re;
  logic signed [17:0] sum_re;
  logic signed [17:0] sum_im;
  logic signed [17:0] difference_re;
  logic signed [17:0] difference_im;
  logic signed [15:0] sum_scaled_re;
  logic signed [15:0] sum_scaled_im;
  logic signed [15:0] difference_scaled_re;
  logic signed [15:0] difference_scaled_im;
  logic later_block;
  logic next_valid;
  logic next_first;

  // Position in the symbol. Every symbol has 4,096 samples, so the counter
  // is back at 0 when the next symbol starts, and in_first only realigns it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
    end else if (in_valid) begin
      position <= in_first ? 12'd1 : position + 1'b1;
    end
  end

  assign lower = position[STAGE-1];

  // Upper sample from the delay line
  assign a_re = 17'(signed'(delay_out[15:0]));
  assign a_im = 17'(signed'(delay_out[31:16]));

  // Lower sample turned by j at the second stage of a group. The negated
  // part saturates, which the adders take as a carry-in rather than a
  // separate negation.
  if (TURN_J) begin : gen_turn
    assign turn = lower && position[STAGE-2];
  end else begin : gen_straight
    assign turn = 1'b0;
  end

  assign b_im_minimum = in_im == -16'sd32768;

  always_comb begin
    if (turn) begin
      sum_operand_re = ~17'(in_im);
      sum_carry_re = !b_im_minimum;
      sum_operand_im = 17'(in_re);
      difference_operand_re = 17'(in_im);
      difference_carry_re = b_im_minimum;
      difference_operand_im = ~17'(in_re);
    end else begin
      sum_operand_re = 17'(in_re);
      sum_carry_re = 1'b0;
      sum_operand_im = 17'(in_im);
      difference_operand_re = ~17'(in_re);
      difference_carry_re = 1'b1;
      difference_operand_im = ~17'(in_im);
    end
  end

  // Butterfly, with the rounding half of odd stages added in the same sum
  assign sum_re = 18'(a_re) + 18'(sum_operand_re) + 18'(sum_carry_re) + 18'(ROUND);
  assign sum_im = 18'(a_im) + 18'(sum_operand_im) + 18'(ROUND);
  assign difference_re = 18'(a_re) + 18'(difference_operand_re) + 18'(difference_carry_re) + 18'(ROUND);
  assign difference_im = 18'(a_im) + 18'(difference_operand_im) + 18'd1 + 18'(ROUND);

  assign sum_scaled_re = scale(sum_re);
  assign sum_scaled_im = scale(sum_im);
  assign difference_scaled_re = scale(difference_re);
  assign difference_scaled_im = scale(difference_im);

  // Delay line input
  assign delay_in = lower ? {difference_scaled_im, difference_scaled_re} : {in_im, in_re};

  // Drain after the last input
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain <= '0;
    end else if (in_valid && position == 12'd4095) begin
      drain <= DRAIN_BITS'(HALF);
    end else if (drain != '0) begin
      drain <= drain - 1'b1;
    end
  end

  // Output. The lower results of a block leave the delay line during the
  // upper half of the next block, or while draining after the last one.
  if (STAGE < 12) begin : gen_later
    assign later_block = position[11:STAGE] != '0;
  end else begin : gen_single
    assign later_block = 1'b0;
  end

  assign next_valid = (in_valid && (lower || later_block)) || drain != '0;
  assign next_first = in_valid && position == 12'(HALF);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else begin
      out_valid <= next_valid;
      out_first <= next_first;
    end
  end

  // Early mark, AHEAD cycles before out_first, for a rotation's twiddle pipeline
  if (AHEAD > 0) begin : gen_ahead
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        out_ahead <= 1'b0;
      end else begin
        out_ahead <= in_valid && position == 12'(HALF - AHEAD);
      end
    end
  end else begin : gen_no_ahead
    assign out_ahead = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (in_valid && lower) begin
      out_re <= sum_scaled_re;
      out_im <= sum_scaled_im;
    end else begin
      out_re <= a_re[15:0];
      out_im <= a_im[15:0];
    end
  end

  assign active = in_valid || out_valid || drain != '0;

  // Odd stages halve the rounded sum, even stages saturate. A difference of
  // 65,535 would round to 32,768, which the halving clamps to 32,767.
  function automatic logic signed [15:0] scale(input logic signed [17:0] value);
    if (ROUND) begin
      if (value[17:16] == 2'b01) begin
        return 16'sd32767;
      end
      return value[16:1];
    end
    if (value > 18'sd32767) begin
      return 16'sd32767;
    end
    if (value < -18'sd32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

endmodule
