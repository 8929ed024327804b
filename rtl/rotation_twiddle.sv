// Twiddle pair of W^e from the octant table in logic. With REGISTERED set,
// a register splits the octant fold from the table lookup.
module rotation_twiddle #(
  parameter int STEP_LOG2 = 0,
  parameter bit REGISTERED = 1'b0
) (
  input  logic clk,
  input  logic [11-STEP_LOG2:0] steps,
  output logic signed [12:0] w_re,
  output logic signed [12:0] w_im
);

  logic [11:0] exponent;
  logic [9:0] fraction;
  logic [1:0] quadrant;
  logic exact;
  logic swap;
  logic [9:0] index;
  logic [1:0] quadrant_table;
  logic exact_table;
  logic swap_table;
  logic [9:0] index_table;
  logic signed [11:0] cosine;
  logic signed [11:0] sine;

  // Octant fold. The exponent is a multiple of 2^STEP_LOG2, so the table
  // shrinks to those entries.
  assign exponent = {steps, {STEP_LOG2{1'b0}}};
  assign fraction = exponent[9:0];
  assign quadrant = exponent[11:10];
  assign exact = fraction == 10'd0;
  assign swap = fraction > 10'd512;
  assign index = swap ? 10'd0 - fraction : fraction;

  if (REGISTERED) begin : gen_register
    always_ff @(posedge clk) begin
      quadrant_table <= quadrant;
      exact_table <= exact;
      swap_table <= swap;
      index_table <= index;
    end
  end else begin : gen_direct
    assign quadrant_table = quadrant;
    assign exact_table = exact;
    assign swap_table = swap;
    assign index_table = index;
  end

  // Table and quadrant
  rotation_octant_rom u_octant (
    .index  (index_table),
    .cosine (cosine),
    .sine   (sine)
  );

  rotation_quadrant u_quadrant (
    .quadrant (quadrant_table),
    .exact    (exact_table),
    .swap     (swap_table),
    .cosine   (cosine),
    .sine     (sine),
    .w_re     (w_re),
    .w_im     (w_im)
  );

endmodule
