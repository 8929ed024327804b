// Rotation of the sample stream ahead of stage STAGE by the exponent of each
// sample's position, which is the group entry rotation at a group's first
// stage and else the rotation of the lower samples within the group. The
// twiddle pipeline starts from the upstream stage's early mark, LEAD cycles
// ahead of the data, and its counter then follows the contiguous symbol, so
// each twiddle meets its sample at the multiplier. The last group's entry
// reads the twiddle SRAM in 5 cycles, tables of more than 17 entries in logic
// take 3 and the rest 2. The third stage of a group needs only eighth turns,
// on constant multipliers.
module ifft_rotation #(
  parameter int STAGE = 4,
  parameter int FIRST_STAGE = 4,
  parameter int LAST_STAGE = 6,
  parameter bit TWIDDLE_MEMORY = 1'b0,
  parameter int LEAD = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic ahead,

  input  logic in_valid,
  input  logic in_first,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,

  output logic out_valid,
  output logic out_first,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im,
  output logic active,

  output logic [7:0] twiddle_address,
  input  logic [47:0] twiddle_word
);

  localparam int JJ = STAGE - FIRST_STAGE + 1;
  localparam bit ENTRY = JJ == 1;
  localparam int STEP_LOG2 = ENTRY ? 12 - LAST_STAGE : 12 - JJ;
  localparam int STEP_BITS = 12 - STEP_LOG2;

  logic [11:0] count;
  logic [11:0] position;
  logic [STEP_BITS-1:0] steps;
  logic [STEP_BITS-1:0] steps_q;
  logic [1:0] valid_q;
  logic [1:0] first_q;

  // Position of the sample that reaches the multiplier LEAD cycles later
  assign position = ahead ? 12'd0 : count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= position + 1'b1;
    end
  end

  // Exponent in steps of 2^STEP_LOG2
  if (ENTRY) begin : gen_entry
    localparam int LENGTH = LAST_STAGE - FIRST_STAGE + 1;

    logic [LENGTH-1:0] group_bits;
    logic [LENGTH-1:0] reversed;

    assign group_bits = position[LAST_STAGE-1:FIRST_STAGE-1];

    always_comb begin
      for (int i = 0; i < LENGTH; i++) begin
        reversed[i] = group_bits[LENGTH-1-i];
      end
    end

    assign steps = STEP_BITS'(position[FIRST_STAGE-2:0] * reversed);
  end else begin : gen_lower
    assign steps = position[STAGE-1] ? STEP_BITS'(position[STAGE-2:FIRST_STAGE-1]) : '0;
  end

  always_ff @(posedge clk) begin
    steps_q <= steps;
  end

  // Twiddle pair and rotation
  if (TWIDDLE_MEMORY) begin : gen_memory
    logic signed [12:0] w_re;
    logic signed [12:0] w_im;
    logic signed [12:0] w_re_q;
    logic signed [12:0] w_im_q;
    logic [9:0] fraction;
    logic swap;
    logic [9:0] index;
    logic [9:0] slot;
    logic [2:0][1:0] quadrant_q;
    logic [2:0] exact_q;
    logic [2:0] swap_q;
    logic [2:0] half_q;
    logic [23:0] entry;

    // Word address of W^index, two entries a word from W^1
    assign fraction = steps_q[9:0];
    assign swap = fraction > 10'd512;
    assign index = swap ? 10'd0 - fraction : fraction;
    assign slot = index - 1'b1;
    assign twiddle_address = slot[8:1];

    // Flags through the address register, the macro and the read register
    always_ff @(posedge clk) begin
      quadrant_q[0] <= steps_q[11:10];
      exact_q[0] <= fraction == 10'd0;
      swap_q[0] <= swap;
      half_q[0] <= slot[0];
      for (int i = 1; i < 3; i++) begin
        quadrant_q[i] <= quadrant_q[i-1];
        exact_q[i] <= exact_q[i-1];
        swap_q[i] <= swap_q[i-1];
        half_q[i] <= half_q[i-1];
      end
    end

    assign entry = half_q[2] ? twiddle_word[47:24] : twiddle_word[23:0];

    rotation_quadrant u_quadrant (
      .quadrant (quadrant_q[2]),
      .exact    (exact_q[2]),
      .swap     (swap_q[2]),
      .cosine   (entry[11:0]),
      .sine     (entry[23:12]),
      .w_re     (w_re),
      .w_im     (w_im)
    );

    always_ff @(posedge clk) begin
      w_re_q <= w_re;
      w_im_q <= w_im;
    end

    cmul_twiddle u_cmul (
      .clk  (clk),
      .x_re (in_re),
      .x_im (in_im),
      .w_re (w_re_q),
      .w_im (w_im_q),
      .y_re (out_re),
      .y_im (out_im)
    );
  end else if (JJ == 3) begin : gen_eighth
    logic [2:0] eighths;

    always_ff @(posedge clk) begin
      eighths <= steps_q;
    end

    ifft_cmul_eighth u_cmul (
      .clk     (clk),
      .eighths (eighths),
      .x_re    (in_re),
      .x_im    (in_im),
      .y_re    (out_re),
      .y_im    (out_im)
    );

    assign twiddle_address = '0;
  end else begin : gen_table
    logic signed [12:0] w_re;
    logic signed [12:0] w_im;
    logic signed [12:0] w_re_q;
    logic signed [12:0] w_im_q;

    rotation_twiddle #(
      .STEP_LOG2  (STEP_LOG2),
      .REGISTERED (LEAD == 3)
    ) u_twiddle (
      .clk   (clk),
      .steps (steps_q),
      .w_re  (w_re),
      .w_im  (w_im)
    );

    always_ff @(posedge clk) begin
      w_re_q <= w_re;
      w_im_q <= w_im;
    end

    cmul_twiddle u_cmul (
      .clk  (clk),
      .x_re (in_re),
      .x_im (in_im),
      .w_re (w_re_q),
      .w_im (w_im_q),
      .y_re (out_re),
      .y_im (out_im)
    );

    assign twiddle_address = '0;
  end

  // Sample flags, two cycles as the multipliers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
      first_q <= '0;
    end else begin
      valid_q <= {valid_q[0], in_valid};
      first_q <= {first_q[0], in_first};
    end
  end

  assign out_valid = valid_q[1];
  assign out_first = first_q[1];
  assign active = |valid_q;

endmodule
