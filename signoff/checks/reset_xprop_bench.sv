// Four-state run from power-up: after rst_n no control output may be unknown
`timescale 1ns / 1ps

module reset_xprop_bench;

  // Reset low for the specification's minimum, with both clocks running
  localparam realtime ResetLow = 50ns;
  localparam realtime CorePeriod = 10ns;
  localparam realtime MacPeriod = 10ns;
  localparam realtime MacPhase = 3.3ns;
  localparam realtime SamplePeriod = 0.5ns;

  logic core_clk = 1'b0;
  logic mac_clk = 1'b0;
  logic rst_n = 1'b0;

  wire mac_buf_free;
  wire [11:0] afe_a_data;
  wire afe_a_clk;
  wire [11:0] afe_b_data;
  wire afe_b_clk;
  wire spi_miso;
  wire irq;
  wire tx_en_a;
  wire tx_en_b;
  wire [3:0] scan_out;

  // Idle inputs: no MAC traffic, SPI deselected, scan off
  cutworm_tx u_chip (
    .mac_clk       (mac_clk),
    .mac_data      (16'h0000),
    .mac_valid     (1'b0),
    .mac_sym_start (1'b0),
    .mac_buf_free  (mac_buf_free),
    .afe_a_data    (afe_a_data),
    .afe_a_clk     (afe_a_clk),
    .afe_b_data    (afe_b_data),
    .afe_b_clk     (afe_b_clk),
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .spi_sclk      (1'b0),
    .spi_cs_n      (1'b1),
    .spi_mosi      (1'b0),
    .spi_miso      (spi_miso),
    .irq           (irq),
    .tx_en_a       (tx_en_a),
    .tx_en_b       (tx_en_b),
    .scan_in       (4'h0),
    .scan_out      (scan_out),
    .scan_en       (1'b0),
    .scan_mode     (1'b0)
  );

  // Clocks
  always #(CorePeriod / 2) core_clk = ~core_clk;

  initial begin
    #(MacPhase);
    forever #(MacPeriod / 2) mac_clk = ~mac_clk;
  end

  // Control outputs by name
  localparam int Outputs = 9;
  string names [Outputs] = '{"mac_buf_free", "irq", "tx_en_a", "tx_en_b", "spi_miso",
                             "afe_a_clk", "afe_b_clk", "afe_a_data", "afe_b_data"};

  function automatic logic unknown(int index);
    case (index)
      0: return $isunknown(mac_buf_free);
      1: return $isunknown(irq);
      2: return $isunknown(tx_en_a);
      3: return $isunknown(tx_en_b);
      4: return $isunknown(spi_miso);
      5: return $isunknown(afe_a_clk);
      6: return $isunknown(afe_b_clk);
      7: return $isunknown(afe_a_data);
      default: return $isunknown(afe_b_data);
    endcase
  endfunction

  function automatic string padded(string text, int width);
    string result = text;
    while (result.len() < width) begin
      result = {result, " "};
    end
    return result;
  endfunction

  // Reset, then sample every output
  int cycles;
  int samples;
  int unknown_samples [Outputs];
  realtime first_unknown [Outputs];
  int failures;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 200;
    end
    #(ResetLow);
    rst_n = 1'b1;

    samples = 0;
    repeat (int'(cycles * CorePeriod / SamplePeriod)) begin
      for (int index = 0; index < Outputs; index++) begin
        if (unknown(index)) begin
          if (unknown_samples[index] == 0) begin
            first_unknown[index] = $realtime - ResetLow;
          end
          unknown_samples[index]++;
        end
      end
      samples++;
      #(SamplePeriod);
    end

    // Table
    $display("reset_xprop: %s  %s  %s  result", padded("output", 12), padded("unknown samples", 15), padded("first unknown (ns)", 18));
    failures = 0;
    for (int index = 0; index < Outputs; index++) begin
      if (unknown_samples[index] > 0) begin
        failures++;
        $display("reset_xprop: %s  %s  %s  FAIL", padded(names[index], 12), padded($sformatf("%0d", unknown_samples[index]), 15),
                 padded($sformatf("%0.1f", first_unknown[index]), 18));
      end else begin
        $display("reset_xprop: %s  %s  %s  pass", padded(names[index], 12), padded("0", 15), padded("-", 18));
      end
    end
    $display("reset_xprop: %0d outputs sampled %0d times over %0d core cycles after rst_n rose, %0d unknown",
             Outputs, samples, cycles, failures);
    if (failures > 0) begin
      $fatal(1, "reset_xprop: %0d control outputs unknown after reset", failures);
    end
    $display("reset_xprop: passed");
    $finish;
  end

endmodule
