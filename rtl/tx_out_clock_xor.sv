// Forwarded clock gate wrapper
module tx_out_clock_xor (
  input  logic a,
  input  logic b,
  output logic y
);

  sg13g2_xor2_1 u_cell (
    .A (a),
    .B (b),
    .X (y)
  );

endmodule
