// AFE port output register and forwarded clock, kept together by the east pads
module tx_out_port (
  input  logic clk,
  input  logic rst_chip_n,
  input  logic enable,
  input  logic [11:0] sample,
  output logic [11:0] data,
  output logic forwarded_clk
);

  logic rise_phase;
  logic fall_phase;

  // Output register
  //
  // The data leave on the falling edge, half a cycle after the sample is
  // ready, so that the input pad's slower falling edge delays the data and
  // not the forwarded clock, which then follows the core cells alone at
  // every corner. Only the chip reset clears them asynchronously. A
  // datapath reset clears the enable, so the data go to 0 on the next
  // falling edge and never change on the edge at which the AFE samples.
  always_ff @(negedge clk or negedge rst_chip_n) begin
    if (!rst_chip_n) begin
      data <= '0;
    end else begin
      data <= enable ? sample : '0;
    end
  end

  // Forwarded clock, a copy of clk with one flip-flop delay on each edge.
  // Only one input of the gate changes at each edge, so its output has no glitch.
  // Both flip-flops reset to 0, which holds the clock low. The chip reset
  // asserts asynchronously, so it may shorten the last high phase, and its
  // release starts the clock with a whole high phase on a rising clk edge.
  // Only the chip reset stops the clock, so the AFE keeps its clock through a
  // datapath reset.
  always_ff @(posedge clk or negedge rst_chip_n) begin
    if (!rst_chip_n) begin
      rise_phase <= 1'b0;
    end else begin
      rise_phase <= ~fall_phase;
    end
  end

  always_ff @(negedge clk or negedge rst_chip_n) begin
    if (!rst_chip_n) begin
      fall_phase <= 1'b0;
    end else begin
      fall_phase <= rise_phase;
    end
  end

  tx_out_clock_xor u_clock_xor (
    .a (rise_phase),
    .b (fall_phase),
    .y (forwarded_clk)
  );

endmodule
