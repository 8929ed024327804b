// Core supply pad wrapper
module pad_core_power;

  (* keep *)
  sg13g2_IOPadVdd u_cell ();

endmodule
