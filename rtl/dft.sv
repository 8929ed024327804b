// Scan ports of the core
module dft (
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out,
  input  logic scan_en,
  input  logic scan_mode,
  output logic scan_en_core,
  output logic scan_mode_core
);

  // The chains are stitched after placement, which connects scan_in to the
  // first flip-flop of each chain and drives scan_out from the last
  logic [3:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out = 4'b0000;

  assign scan_en_core = scan_en;
  assign scan_mode_core = scan_mode;

endmodule
