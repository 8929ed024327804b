// Shift through every scan chain of the netlist: flush, then a marker and a pattern
`timescale 1ns / 1ps

module scan_shift_bench;

  localparam int Chains = 4;
  localparam realtime Period = 40ns;

  logic core_clk = 1'b0;
  logic [Chains-1:0] scan_in = '0;
  wire [Chains-1:0] scan_out;

  wire mac_buf_free;
  wire [11:0] afe_a_data;
  wire afe_a_clk;
  wire [11:0] afe_b_data;
  wire afe_b_clk;
  wire spi_miso;
  wire irq;
  wire tx_en_a;
  wire tx_en_b;

  // Shift mode: scan_mode puts every domain on core_clk and holds the
  // resets off while rst_n is high, and scan_en selects the scan inputs
  cutworm_tx u_chip (
    .mac_clk       (1'b0),
    .mac_data      (16'h0000),
    .mac_valid     (1'b0),
    .mac_sym_start (1'b0),
    .mac_buf_free  (mac_buf_free),
    .afe_a_data    (afe_a_data),
    .afe_a_clk     (afe_a_clk),
    .afe_b_data    (afe_b_data),
    .afe_b_clk     (afe_b_clk),
    .core_clk      (core_clk),
    .rst_n         (1'b1),
    .spi_sclk      (1'b0),
    .spi_cs_n      (1'b1),
    .spi_mosi      (1'b0),
    .spi_miso      (spi_miso),
    .irq           (irq),
    .tx_en_a       (tx_en_a),
    .tx_en_b       (tx_en_b),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (1'b1),
    .scan_mode     (1'b1)
  );

  // One shift cycle
  // The inputs change a quarter period before the rising edge, and the
  // outputs are strobed just before it, as a tester does.
  logic [Chains-1:0] strobed;

  task automatic shift(input logic [Chains-1:0] bits);
    scan_in = bits;
    #(Period / 4);
    strobed = scan_out;
    core_clk = 1'b1;
    #(Period / 2);
    core_clk = 1'b0;
    #(Period / 4);
  endtask

  // Patterns
  // Each chain gets a marker bit and then pseudo-random bits from a 16-bit
  // LFSR of its own seed, so that every flip-flop sees both values.
  int max_length;
  int pattern_bits;
  logic pattern [Chains][];

  function automatic void make_patterns();
    logic [15:0] lfsr;
    for (int chain = 0; chain < Chains; chain++) begin
      pattern[chain] = new[pattern_bits + 1];
      pattern[chain][0] = 1'b1;
      lfsr = 16'hACE1 ^ (16'h1357 * (chain + 1));
      for (int bit_index = 1; bit_index <= pattern_bits; bit_index++) begin
        lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        pattern[chain][bit_index] = lfsr[0];
      end
    end
  endfunction

  function automatic string padded(string text, int width);
    string result = text;
    while (result.len() < width) begin
      result = {result, " "};
    end
    return result;
  endfunction

  int length [Chains];
  int compared [Chains];
  int wrong [Chains];
  string problem [Chains];
  int failures;

  initial begin
    logic [Chains-1:0] bits;
    int cycle;
    int done;

    if (!$value$plusargs("max_length=%d", max_length)) begin
      max_length = 4096;
    end
    if (!$value$plusargs("pattern_bits=%d", pattern_bits)) begin
      pattern_bits = 256;
    end
    make_patterns();
    for (int chain = 0; chain < Chains; chain++) begin
      length[chain] = -1;
      problem[chain] = "";
    end
    #(Period);

    // Flush with zeros, longer than any chain
    repeat (max_length + 1) begin
      shift('0);
    end
    for (int chain = 0; chain < Chains; chain++) begin
      if (strobed[chain] !== 1'b0) begin
        problem[chain] = $sformatf("reads %b after a flush with zeros", strobed[chain]);
      end
    end

    // Marker and pattern, then zeros until every chain has given them back
    cycle = 0;
    done = 0;
    while (done < Chains && cycle <= max_length + pattern_bits) begin
      for (int chain = 0; chain < Chains; chain++) begin
        bits[chain] = cycle <= pattern_bits ? pattern[chain][cycle] : 1'b0;
      end
      shift(bits);
      done = 0;
      for (int chain = 0; chain < Chains; chain++) begin
        if (problem[chain] != "") begin
          done++;
        end else if (length[chain] < 0) begin
          if (strobed[chain] === 1'b1) begin
            length[chain] = cycle;
          end else if (strobed[chain] !== 1'b0) begin
            problem[chain] = $sformatf("reads %b in cycle %0d", strobed[chain], cycle);
          end
        end else if (cycle - length[chain] <= pattern_bits) begin
          compared[chain]++;
          if (strobed[chain] !== pattern[chain][cycle - length[chain]]) begin
            wrong[chain]++;
          end
        end else begin
          done++;
        end
      end
      cycle++;
    end

    // Table
    $display("scan_shift: %s  %s  %s  %s  result", padded("chain", 5), padded("length (cycles)", 15), padded("bits compared", 13),
             padded("wrong", 5));
    failures = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      if (problem[chain] == "" && length[chain] < 0) begin
        problem[chain] = $sformatf("gave no marker within %0d cycles", max_length);
      end
      if (problem[chain] == "" && (wrong[chain] > 0 || compared[chain] != pattern_bits)) begin
        problem[chain] = $sformatf("lost or changed %0d of %0d bits", wrong[chain], pattern_bits);
      end
      $display("scan_shift: %s  %s  %s  %s  %s", padded($sformatf("%0d", chain), 5),
               padded(length[chain] < 0 ? "-" : $sformatf("%0d", length[chain]), 15),
               padded($sformatf("%0d", compared[chain]), 13), padded($sformatf("%0d", wrong[chain]), 5),
               problem[chain] == "" ? "pass" : {"FAIL: chain ", $sformatf("%0d ", chain), problem[chain]});
      if (problem[chain] != "") begin
        failures++;
      end
    end
    if (failures > 0) begin
      $fatal(1, "scan_shift: %0d of %0d chains failed", failures, Chains);
    end
    $display("scan_shift: passed");
    $finish;
  end

endmodule
