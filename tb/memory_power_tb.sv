`timescale 1ns/1ps

// Top-level testbench with a watch on the twiddle SRAM's enable
module memory_power_tb;

  cutworm_tb u_bench ();

  // The watch is bound to the macro, whose instance name is the same in the
  // RTL and in a flat netlist, while the wrapper's is not.
  bind RM_IHPSG13_1P_256x48_c2_bm_bist twiddle_enable_watch u_enable_watch (
    .clk    (A_CLK),
    .enable (A_MEN)
  );

  localparam int TwiddleMemory = 11;

  // The spi run sends no symbol, so the IFFT never runs and the twiddle SRAM
  // may be enabled only for SPI items addressed to it. They reach the SRAM
  // some core cycles after their last bit, so each transfer's window stays
  // open for 500 ns after it ends.
  int twiddle_accesses = 0;
  int window_accesses = 0;
  int windows = 0;
  int stray_accesses = 0;
  bit window_open = 1'b0;
  realtime window_end = 0;
  int seen_accesses = 0;

  always @(negedge u_bench.core_clk) begin
    if (u_bench.spi_request && u_bench.spi_request_address[15:12] == 4'(TwiddleMemory)) begin
      if (!window_open) begin
        window_open = 1'b1;
        window_accesses = 0;
      end
      window_end = $realtime + 500ns;
    end

    if (twiddle_accesses != seen_accesses) begin
      if (window_open) begin
        window_accesses += twiddle_accesses - seen_accesses;
      end else begin
        stray_accesses += twiddle_accesses - seen_accesses;
        if (stray_accesses <= 5) begin
          u_bench.fail($sformatf("twiddle SRAM enabled at an IFFT clock edge with the IFFT idle and no SPI item for it, %0d %s",
                                 stray_accesses, "so far"));
        end
      end
      seen_accesses = twiddle_accesses;
    end

    if (window_open && $realtime > window_end) begin
      window_open = 1'b0;
      windows++;
      if (window_accesses == 0) begin
        u_bench.fail("an SPI transfer to the twiddles did not enable the twiddle SRAM");
      end else begin
        $display("NOTE twiddle SRAM enabled at %0d edges in window %0d of SPI transfers to it, %0d edges outside them",
                 window_accesses, windows, stray_accesses);
      end
    end
  end

endmodule

// Enabled edges of the twiddle SRAM. The codebook's macro is of the same kind
// and gets a watch too, which stays passive.
module twiddle_enable_watch (
  input logic clk,
  input logic enable
);

  bit active = 1'b0;

  function automatic bit is_twiddle(string path);
    for (int i = 0; i + 9 <= path.len(); i++) begin
      if (path.substr(i, i + 8) == "u_twiddle") begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    active = is_twiddle($sformatf("%m"));
  end

  always @(posedge clk) begin
    if (active && enable === 1'b1) begin
      memory_power_tb.twiddle_accesses++;
    end
  end

endmodule
