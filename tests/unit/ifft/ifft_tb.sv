// Unit testbench of the IFFT against the reference model's expectations
`timescale 1ns/1ps

`ifndef IFFT_RADIX_LOG2
`define IFFT_RADIX_LOG2 3
`endif

module ifft_tb;

  parameter int FFT_RADIX_LOG2 = `IFFT_RADIX_LOG2;

  localparam int POINTS = 4096;
  localparam int MAX_SYMBOLS = 32;
  localparam int LATENCY_LIMIT = 4095 + 32;
  localparam logic [31:0] BUS_TEST = 32'h8000_0000;
  localparam logic [31:0] RESET = 32'h4000_0000;
  localparam int RESET_AFTER = 3000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_first = 1'b0;
  logic signed [15:0] in_re = '0;
  logic signed [15:0] in_im = '0;
  logic out_valid;
  logic out_first;
  logic signed [15:0] out_re;
  logic signed [15:0] out_im;
  logic idle;
  logic [3:0] mem_sel = '0;
  logic [9:0] mem_addr = '0;
  logic mem_wr = 1'b0;
  logic mem_rd = 1'b0;
  logic [63:0] mem_wdata = '0;
  logic [63:0] mem_wmask = '0;
  logic mem_rvalid;
  logic [63:0] mem_rdata;

  logic [31:0] stimulus [MAX_SYMBOLS * POINTS];
  logic [31:0] expected [MAX_SYMBOLS * POINTS];
  logic [31:0] gaps [MAX_SYMBOLS];
  logic [47:0] twiddles [256];
  logic [31:0] count [1];

  int symbols;
  int outputs;
  int errors = 0;
  int error_limit = 20;
  longint cycle = 0;
  int received = 0;
  int accepted = 0;
  logic quiet;
  logic quiet_before = 1'b0;
  int latency = -1;
  longint first_cycles [$];

  always #5 clk = !clk;

  ifft #(
    .FFT_RADIX_LOG2 (FFT_RADIX_LOG2)
  ) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .in_valid   (in_valid),
    .in_first   (in_first),
    .in_re      (in_re),
    .in_im      (in_im),
    .out_valid  (out_valid),
    .out_first  (out_first),
    .out_re     (out_re),
    .out_im     (out_im),
    .idle       (idle),
    .mem_sel    (mem_sel),
    .mem_addr   (mem_addr),
    .mem_wr     (mem_wr),
    .mem_rd     (mem_rd),
    .mem_wdata  (mem_wdata),
    .mem_wmask  (mem_wmask),
    .mem_rvalid (mem_rvalid),
    .mem_rdata  (mem_rdata)
  );

  task automatic fail(input string message);
    errors++;
    if (errors <= error_limit) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // Output monitor
  always @(posedge clk) begin
    cycle <= cycle + 1;

    // A reset drops whatever was in flight
    if (!rst_n) begin
      first_cycles.delete();
      accepted <= received;
      quiet_before <= 1'b0;
    end

    if (rst_n) begin
      if ($isunknown({out_valid, out_first, idle, mem_rvalid})) begin
        fail("control output unknown");
      end

      if (!mem_rvalid && mem_rdata != '0) begin
        fail("mem_rdata not zero without mem_rvalid");
      end

      if (in_valid && in_first) begin
        first_cycles.push_back(cycle);
      end

      // Idle exactly when nothing has been in flight since the cycle before
      quiet = accepted == received && !in_valid && !out_valid;
      if (accepted != received && idle) begin
        fail("idle while samples are in flight");
      end
      if (quiet && quiet_before && !idle) begin
        fail("not idle with nothing in flight");
      end
      quiet_before <= quiet;
      if (in_valid) begin
        accepted <= accepted + 1;
      end

      if (out_valid) begin
        if (received >= outputs * POINTS) begin
          fail("output beyond the last symbol");
        end else begin
          if (out_first != (received % POINTS == 0)) begin
            fail($sformatf("out_first %0d at output %0d", out_first, received));
          end
          if ({out_im, out_re} !== expected[received]) begin
            fail($sformatf("symbol %0d sample %0d: got %0d %0d, expected %0d %0d", received / POINTS,
                           received % POINTS, out_re, out_im, $signed(expected[received][15:0]),
                           $signed(expected[received][31:16])));
          end
        end
        if (out_first) begin
          if (first_cycles.size() == 0) begin
            fail("out_first without an input symbol");
          end else begin
            longint start;
            start = first_cycles.pop_front();
            if (latency < 0) begin
              latency = int'(cycle - start);
            end else if (latency != int'(cycle - start)) begin
              fail($sformatf("latency %0d, earlier %0d", cycle - start, latency));
            end
          end
        end
        received <= received + 1;
      end else if (received % POINTS != 0) begin
        fail($sformatf("gap in the output at sample %0d", received));
      end
    end
  end

  // Memory bus, driven on the falling edge so that the gated clock sees no race
  task automatic bus_write(input int select, input int address, input logic [63:0] data, input logic [63:0] mask);
    mem_sel = 4'(select);
    mem_addr = 10'(address);
    mem_wdata = data;
    mem_wmask = mask;
    mem_wr = 1'b1;
    @(negedge clk);
    mem_wr = 1'b0;
    mem_wdata = '0;
    mem_wmask = '0;
    repeat (2) @(negedge clk);
  endtask

  task automatic bus_read(input int select, input int address, output logic [63:0] data);
    int waited;
    mem_sel = 4'(select);
    mem_addr = 10'(address);
    mem_rd = 1'b1;
    @(negedge clk);
    mem_rd = 1'b0;
    waited = 1;
    while (!mem_rvalid && waited <= 5) begin
      @(negedge clk);
      waited++;
    end
    if (!mem_rvalid || waited > 4) begin
      fail($sformatf("read of memory %0d not answered within 4 cycles", select));
    end
    data = mem_rdata;
    @(negedge clk);
  endtask

  task automatic bus_check(input int select, input int address, input logic [63:0] value);
    logic [63:0] data;
    bus_read(select, address, data);
    if (data !== value) begin
      fail($sformatf("memory %0d word %0d: read %h, expected %h", select, address, data, value));
    end
  endtask

  function automatic int words_of(input int select);
    case (select)
      5: return 1024;
      6: return 512;
      7: return 256;
      8: return 256;
      9: return 64;
      10: return 64;
      default: return 256;
    endcase
  endfunction

  task automatic bus_test(input int round);
    logic [63:0] data;
    logic [63:0] value;
    logic [63:0] other;
    int address;

    // Twiddles, loaded in 32-bit halves as the SPI block writes them
    for (int w = 0; w < 256; w++) begin
      bus_write(11, w, {32'd0, twiddles[w][31:0]}, 64'h0000_0000_FFFF_FFFF);
      bus_write(11, w, {16'd0, twiddles[w][47:32], 32'd0}, 64'hFFFF_FFFF_0000_0000);
    end
    for (int w = 0; w < 256; w++) begin
      bus_check(11, w, {16'd0, twiddles[w]});
    end

    // Delay lines, whole words and single halves
    for (int select = 5; select <= 10; select++) begin
      for (int i = 0; i < 4; i++) begin
        address = i == 0 ? 0 : i == 1 ? words_of(select) - 1 : $urandom_range(words_of(select) - 1);
        value = {$urandom, $urandom};
        other = {$urandom, $urandom};
        if (select == 8) begin
          bus_write(select, address, value, '1);
          bus_check(select, address, {32'd0, value[31:0]});
          bus_write(select, address, other, 64'hFFFF_FFFF_0000_0000);
          bus_check(select, address, {32'd0, value[31:0]});
          bus_write(select, address, other, 64'h0000_0000_FFFF_FFFF);
          bus_check(select, address, {32'd0, other[31:0]});
        end else begin
          bus_write(select, address, value, '1);
          bus_check(select, address, value);
          bus_write(select, address, other, 64'hFFFF_FFFF_0000_0000);
          bus_check(select, address, {other[63:32], value[31:0]});
          bus_write(select, address, ~other, 64'h0000_0000_FFFF_FFFF);
          bus_check(select, address, {other[63:32], ~other[31:0]});
        end
      end
    end

    // Memories of other units get no answer
    mem_sel = 4'd3;
    mem_rd = 1'b1;
    @(negedge clk);
    mem_rd = 1'b0;
    repeat (6) begin
      @(negedge clk);
      if (mem_rvalid) begin
        fail("answer to another unit's memory");
      end
    end

    if (!idle) begin
      fail("not idle after memory accesses");
    end
    $display("bus test %0d done at cycle %0d", round, cycle);
  endtask

  // Stimulus
  initial begin
    string cases;
    int gap;

    if (!$value$plusargs("cases=%s", cases)) begin
      $fatal(1, "no +cases=FOLDER");
    end
    void'($value$plusargs("error_limit=%d", error_limit));
    $readmemh({cases, "/count.hex"}, count);
    $readmemh({cases, "/stimulus.hex"}, stimulus);
    $readmemh({cases, "/expected.hex"}, expected);
    $readmemh({cases, "/gaps.hex"}, gaps);
    $readmemh({cases, "/twiddle.hex"}, twiddles);

    symbols = int'(count[0]);
    if (symbols < 1 || symbols > MAX_SYMBOLS) begin
      $fatal(1, "bad symbol count %0d", symbols);
    end
    outputs = symbols;
    for (int s = 0; s < symbols; s++) begin
      if ((gaps[s] & RESET) != 0) begin
        outputs--;
      end
    end

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    if (!idle) begin
      fail("not idle after reset");
    end

    bus_test(0);

    for (int s = 0; s < symbols; s++) begin
      if ((gaps[s] & (BUS_TEST | RESET)) != 0) begin
        while (!idle || out_valid) begin
          @(negedge clk);
        end
      end
      if ((gaps[s] & BUS_TEST) != 0) begin
        bus_test(1);
      end
      gap = int'(gaps[s] & ~(BUS_TEST | RESET));
      repeat (gap) @(negedge clk);

      // Symbols start on the even phase of the cycle count
      if (cycle % 2 != 0) begin
        @(negedge clk);
      end

      for (int i = 0; i < POINTS; i++) begin
        if ((gaps[s] & RESET) != 0 && i == RESET_AFTER) begin
          break;
        end
        in_valid = 1'b1;
        in_first = i == 0;
        in_re = stimulus[s * POINTS + i][15:0];
        in_im = stimulus[s * POINTS + i][31:16];
        @(negedge clk);
      end
      in_valid = 1'b0;
      in_first = 1'b0;
      in_re = 'x;
      in_im = 'x;

      // Reset in mid-symbol, released so that the next cycle is even
      if ((gaps[s] & RESET) != 0) begin
        rst_n = 1'b0;
        repeat (3) @(negedge clk);
        if (cycle % 2 == 0) begin
          @(negedge clk);
        end
        rst_n = 1'b1;
        @(negedge clk);
        if (!idle) begin
          fail("not idle after the reset");
        end
        $display("reset in symbol %0d at cycle %0d", s, cycle);
      end
    end

    // Drain, then the IFFT must go idle on its own
    for (int i = 0; i < 5000 && received < outputs * POINTS; i++) begin
      @(negedge clk);
    end
    repeat (3) @(negedge clk);
    if (!idle) begin
      fail("not idle after the last output");
    end
    if (received != outputs * POINTS) begin
      fail($sformatf("received %0d samples, expected %0d", received, outputs * POINTS));
    end

    bus_test(2);

    $display("LATENCY radix_log2=%0d cycles=%0d beyond_fill=%0d", FFT_RADIX_LOG2, latency, latency - 4095);
    if (latency < 0 || latency > LATENCY_LIMIT) begin
      fail($sformatf("latency %0d outside the budget", latency));
    end
    if (errors == 0) begin
      $display("IFFT TB PASS radix_log2=%0d symbols=%0d samples=%0d", FFT_RADIX_LOG2, symbols, received);
      $finish;
    end else begin
      $display("IFFT TB FAIL radix_log2=%0d errors=%0d", FFT_RADIX_LOG2, errors);
      $fatal(1, "mismatches");
    end
  end

  // Watchdog
  initial begin
    #20ms;
    $fatal(1, "watchdog");
  end

endmodule
