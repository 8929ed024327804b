// Output pad wrapper, 30 mA for the 10 pF board loads
module pad_output (
  input  wire core,
  output wire pad
);

  // Supply pins are joined by the pad ring and the flow's global connections
  sg13g2_IOPadOut30mA u_cell (
    .pad (pad),
    .c2p (core)
  );

endmodule
