// Input pad wrapper
module pad_input (
  input  wire pad,
  output wire core
);

  // Supply pins are joined by the pad ring and the flow's global connections.
  // The kit's model declares the pad pin inout although the cell only reads it.
  /* verilator lint_off ASSIGNIN */
  sg13g2_IOPadIn u_cell (
    .pad (pad),
    .p2c (core)
  );
  /* verilator lint_on ASSIGNIN */

endmodule
