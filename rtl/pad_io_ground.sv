// IO ground pad wrapper
module pad_io_ground;

  (* keep *)
  sg13g2_IOPadIOVss u_cell ();

endmodule
