`timescale 1ns / 1ps

// Pad wrappers on the kit's IO cell models
module tb_pads;

  logic pad_in = 1'b0;
  logic core_out = 1'b0;
  wire core_in;
  wire pad_out;
  int errors = 0;

  pad_input u_input (
    .pad  (pad_in),
    .core (core_in)
  );

  pad_output u_output (
    .core (core_out),
    .pad  (pad_out)
  );

  pad_core_power u_core_power ();
  pad_core_ground u_core_ground ();
  pad_io_power u_io_power ();
  pad_io_ground u_io_ground ();

  initial begin
    for (int step = 0; step < 8; step++) begin
      pad_in = step[0];
      core_out = step[1];
      #1;
      if (core_in !== pad_in || pad_out !== core_out) begin
        $display("MISMATCH step %0d: input pad %b gave %b, output pad %b gave %b", step, pad_in, core_in, core_out, pad_out);
        errors++;
      end
    end
    if (errors == 0) begin
      $display("PADS PASS");
      $finish;
    end else begin
      $display("PADS FAIL");
      $fatal(1, "pad wrappers failed");
    end
  end

endmodule
