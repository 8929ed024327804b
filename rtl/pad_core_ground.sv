// Core ground pad wrapper
module pad_core_ground;

  (* keep *)
  sg13g2_IOPadVss u_cell ();

endmodule
