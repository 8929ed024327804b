// IO supply pad wrapper
module pad_io_power;

  (* keep *)
  sg13g2_IOPadIOVdd u_cell ();

endmodule
