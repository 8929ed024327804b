`timescale 1ns / 1ps

// Chip pins after reset, with the forwarded clocks running and the AFE pins quiet
module tb_chip_pins;

  logic core_clk = 1'b0;
  logic mac_clk = 1'b0;
  logic rst_n = 1'b0;
  logic [15:0] mac_data = '0;
  logic mac_valid = 1'b0;
  logic mac_sym_start = 1'b0;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic [3:0] scan_in = '0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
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

  int errors = 0;
  int edges_a = 0;
  int edges_b = 0;
  bit running = 1'b0;
  realtime last_rise = 0;
  realtime last_fall = 0;

  always #5 core_clk = ~core_clk;
  always #5.1 mac_clk = ~mac_clk;

  cutworm_tx u_chip (
    .mac_clk       (mac_clk),
    .mac_data      (mac_data),
    .mac_valid     (mac_valid),
    .mac_sym_start (mac_sym_start),
    .mac_buf_free  (mac_buf_free),
    .afe_a_data    (afe_a_data),
    .afe_a_clk     (afe_a_clk),
    .afe_b_data    (afe_b_data),
    .afe_b_clk     (afe_b_clk),
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .spi_sclk      (spi_sclk),
    .spi_cs_n      (spi_cs_n),
    .spi_mosi      (spi_mosi),
    .spi_miso      (spi_miso),
    .irq           (irq),
    .tx_en_a       (tx_en_a),
    .tx_en_b       (tx_en_b),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode)
  );

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("MISMATCH %0t: %s", $time, message);
    end
  endtask

  always @(posedge core_clk) last_rise = $realtime;
  always @(negedge core_clk) last_fall = $realtime;

  // Forwarded clocks at the pins, a copy of core_clk
  realtime rise_a_time = 0;
  realtime rise_b_time = 0;

  always @(posedge afe_a_clk) begin
    edges_a++;
    rise_a_time = $realtime;
  end

  always @(posedge afe_b_clk) begin
    edges_b++;
    rise_b_time = $realtime;
  end

  always @(posedge afe_a_clk or posedge afe_b_clk) begin
    if (running && $realtime != last_rise) begin
      fail("forwarded clock rose away from a rising core_clk edge");
    end
  end

  always @(negedge afe_a_clk or negedge afe_b_clk) begin
    if (running && $realtime != last_fall) begin
      fail("forwarded clock fell away from a falling core_clk edge");
    end
  end

  always @(negedge core_clk) begin
    #2;
    if (running && (afe_a_clk !== 1'b0 || afe_b_clk !== 1'b0)) begin
      fail("forwarded clock not low while core_clk is low");
    end
  end

  always @(posedge core_clk) begin
    #2;
    if (running && (afe_a_clk !== 1'b1 || afe_b_clk !== 1'b1)) begin
      fail("forwarded clock not high while core_clk is high");
    end
    if (running && $isunknown({mac_buf_free, irq, tx_en_a, tx_en_b, afe_a_data, afe_b_data, scan_out})) begin
      fail("unknown output pin after reset");
    end
    if (running && (afe_a_data !== '0 || afe_b_data !== '0 || tx_en_a !== 1'b0 || tx_en_b !== 1'b0)) begin
      fail("AFE pins not quiet while the transmitter is stopped");
    end
  end

  initial begin
    repeat (10) @(negedge core_clk);
    if (afe_a_clk !== 1'b0 || afe_b_clk !== 1'b0 || edges_a != 0 || edges_b != 0) begin
      fail("forwarded clocks not held low in reset");
    end
    rst_n = 1'b1;

    // The core leaves reset on the second rising edge after rst_n, and the clocks rise first on the third
    repeat (2) @(posedge core_clk);
    @(negedge core_clk);
    #2;
    if (edges_a != 0 || edges_b != 0) begin
      fail("forwarded clocks started before the third rising core_clk edge after rst_n");
    end
    @(posedge core_clk);
    #2;
    if (edges_a != 1 || edges_b != 1 || rise_a_time != last_rise || rise_b_time != last_rise) begin
      fail($sformatf("forwarded clocks did not start on the third rising core_clk edge after rst_n (%0d and %0d rises)",
                     edges_a, edges_b));
    end

    // Datapath reset releases within a few core cycles
    repeat (32) @(negedge core_clk);
    running = 1'b1;
    edges_a = 0;
    edges_b = 0;
    repeat (200) @(negedge core_clk);
    if (edges_a != 200 || edges_b != 200) begin
      fail($sformatf("%0d and %0d forwarded clock edges in 200 cycles", edges_a, edges_b));
    end
    if (errors == 0) begin
      $display("CHIP PINS PASS");
      $finish;
    end else begin
      $display("CHIP PINS FAIL");
      $fatal(1, "chip pin check failed");
    end
  end

endmodule
