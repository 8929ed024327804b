`timescale 1ns / 1ps

// Unit testbench for tx_out against the reference model's vectors
module tb_tx_out;

  localparam int MAX_CYCLES = 1 << 19;
  localparam int MAX_GUARD_WORDS = 1 << 14;
  localparam int MAX_REPORTS = 20;
  localparam logic [3:0] GUARD_MEMORY = 4'd12;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_port_a_en = 1'b0;
  logic cfg_port_b_en = 1'b0;
  logic [10:0] cfg_guard = 11'd32;
  logic [7:0] cfg_beta = 8'd0;
  logic in_valid = 1'b0;
  logic in_first = 1'b0;
  logic [15:0] in_re = '0;
  logic [15:0] in_im = '0;
  logic [3:0] mem_sel = '0;
  logic [9:0] mem_addr = '0;
  logic mem_wr = 1'b0;
  logic mem_rd = 1'b0;
  logic [63:0] mem_wdata = '0;
  logic [63:0] mem_wmask = '0;
  logic mem_rvalid;
  logic [63:0] mem_rdata;
  logic idle;
  logic tx_en_a;
  logic tx_en_b;
  logic [11:0] afe_a_data;
  logic afe_a_clk;
  logic [11:0] afe_b_data;
  logic afe_b_clk;

  logic [35:0] stimulus [MAX_CYCLES];
  logic [26:0] expected [MAX_CYCLES];
  logic [63:0] guard_words [MAX_GUARD_WORDS];

  int errors = 0;
  int reports = 0;
  int checked = 0;
  bit running = 1'b0;
  realtime last_rise = 0;
  realtime last_fall = 0;

  always #5 clk = ~clk;

  tx_out u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .rst_clock_n   (rst_n),
    .scan_en       (1'b0),
    .cfg_port_a_en (cfg_port_a_en),
    .cfg_port_b_en (cfg_port_b_en),
    .cfg_guard     (cfg_guard),
    .cfg_beta      (cfg_beta),
    .in_valid      (in_valid),
    .in_first      (in_first),
    .in_re         (in_re),
    .in_im         (in_im),
    .mem_sel       (mem_sel),
    .mem_addr      (mem_addr),
    .mem_wr        (mem_wr),
    .mem_rd        (mem_rd),
    .mem_wdata     (mem_wdata),
    .mem_wmask     (mem_wmask),
    .mem_rvalid    (mem_rvalid),
    .mem_rdata     (mem_rdata),
    .idle          (idle),
    .tx_en_a       (tx_en_a),
    .tx_en_b       (tx_en_b),
    .afe_a_data    (afe_a_data),
    .afe_a_clk     (afe_a_clk),
    .afe_b_data    (afe_b_data),
    .afe_b_clk     (afe_b_clk)
  );

  task automatic fail(input string message);
    errors++;
    if (reports < MAX_REPORTS) begin
      $display("MISMATCH %0t: %s", $time, message);
      reports++;
    end
  endtask

  // Edge times of core clk
  always @(posedge clk) last_rise = $realtime;
  always @(negedge clk) last_fall = $realtime;

  // Data change only on the falling clk edge, enables only on the rising one
  always @(afe_a_data or afe_b_data) begin
    if (running && $realtime != last_fall) begin
      fail("AFE data changed away from a falling clk edge");
    end
  end

  always @(tx_en_a or tx_en_b) begin
    if (running && $realtime != last_rise) begin
      fail("AFE enable changed away from a rising clk edge");
    end
  end

  // Forwarded clocks rise on the rising clk edge and fall on the falling one
  always @(posedge afe_a_clk or posedge afe_b_clk) begin
    if (running && $realtime != last_rise) begin
      fail("forwarded clock rose away from a rising clk edge");
    end
  end

  always @(negedge afe_a_clk or negedge afe_b_clk) begin
    if (running && $realtime != last_fall) begin
      fail("forwarded clock fell away from a falling clk edge");
    end
  end

  // Forwarded clock levels, a copy of clk
  always @(posedge clk) begin
    #2;
    if (running && (afe_a_clk !== 1'b1 || afe_b_clk !== 1'b1)) begin
      fail("forwarded clock not high while clk is high");
    end
  end

  always @(negedge clk) begin
    #2;
    if (running && (afe_a_clk !== 1'b0 || afe_b_clk !== 1'b0)) begin
      fail("forwarded clock not low while clk is low");
    end
  end

  // AFE sample point, the forwarded clock's rising edge
  logic [11:0] afe_a_sampled = '0;
  logic [11:0] afe_b_sampled = '0;

  always @(posedge clk) begin
    afe_a_sampled = afe_a_data;
    afe_b_sampled = afe_b_data;
  end

  // Bus answers only with rvalid
  always @(negedge clk) begin
    if (running && !mem_rvalid && mem_rdata !== '0) begin
      fail("mem_rdata not zero without mem_rvalid");
    end
  end

  task automatic bus_write(input logic [3:0] sel, input logic [9:0] addr, input logic [63:0] data, input logic [63:0] mask);
    @(negedge clk);
    mem_sel = sel;
    mem_addr = addr;
    mem_wdata = data;
    mem_wmask = mask;
    mem_wr = 1'b1;
    @(negedge clk);
    mem_wr = 1'b0;
    mem_wdata = '0;
    mem_wmask = '0;
  endtask

  // Latency in cycles from the request to the answer
  task automatic bus_read(input logic [3:0] sel, input logic [9:0] addr, output logic [63:0] data, output int latency);
    @(negedge clk);
    mem_sel = sel;
    mem_addr = addr;
    mem_rd = 1'b1;
    @(negedge clk);
    mem_rd = 1'b0;
    latency = 1;
    while (!mem_rvalid && latency < 8) begin
      @(negedge clk);
      latency++;
    end
    data = mem_rvalid ? mem_rdata : '0;
    if (mem_rvalid) begin
      @(negedge clk);
      if (mem_rvalid) begin
        fail("mem_rvalid longer than one cycle");
      end
    end
  endtask

  task automatic check_read(input logic [9:0] addr, input logic [63:0] want);
    logic [63:0] data;
    int latency;
    bus_read(GUARD_MEMORY, addr, data, latency);
    if (latency != 4) begin
      fail($sformatf("guard read at %0d answered after %0d cycles, expected 4", addr, latency));
    end
    if (data !== want) begin
      fail($sformatf("guard read at %0d gave %h, expected %h", addr, data, want));
    end
  endtask

  // Memory bus while idle
  task automatic bus_checks();
    logic [63:0] data;
    int latency;
    int start_errors;
    start_errors = errors;

    bus_write(GUARD_MEMORY, 10'd5, 64'h0123_4567_89ab_cdef, '1);
    check_read(10'd5, 64'h0123_4567_89ab_cdef);

    bus_write(GUARD_MEMORY, 10'd5, 64'hffff_ffff_0000_0000, 64'h0000_0000_ffff_ffff);
    check_read(10'd5, 64'h0123_4567_0000_0000);

    bus_write(GUARD_MEMORY, 10'd511, 64'hfedc_ba98_7654_3210, '1);
    check_read(10'd511, 64'hfedc_ba98_7654_3210);
    check_read(10'd5, 64'h0123_4567_0000_0000);

    // Word addresses wrap at 512
    bus_write(GUARD_MEMORY, 10'd517, 64'h5555_5555_5555_5555, '1);
    check_read(10'd5, 64'h5555_5555_5555_5555);
    bus_write(GUARD_MEMORY, 10'd5, 64'h0123_4567_0000_0000, '1);
    check_read(10'd517, 64'h0123_4567_0000_0000);

    // Another memory's number is ignored
    bus_write(4'd11, 10'd5, 64'haaaa_aaaa_aaaa_aaaa, '1);
    check_read(10'd5, 64'h0123_4567_0000_0000);
    bus_read(4'd11, 10'd5, data, latency);
    if (latency != 8) begin
      fail("tx_out answered a read of memory 11");
    end

    $display("CHECK bus: %s", errors == start_errors ? "pass" : "FAIL");
  endtask

  // Run one segment of vectors, checking every cycle. The data are those that
  // the AFE took on the last rising edge, and the enables those that changed
  // on it.
  task automatic run_segment(input int base, input int length);
    logic [35:0] vector;
    logic [26:0] want;
    for (int cycle = 0; cycle <= length; cycle++) begin
      @(negedge clk);
      if (cycle > 0) begin
        want = expected[base + cycle - 1];
        checked++;
        if ($isunknown({afe_a_sampled, afe_b_sampled, tx_en_a, tx_en_b, idle, mem_rvalid, mem_rdata})) begin
          fail("unknown output");
        end
        if (afe_a_sampled !== want[23:12] || afe_b_sampled !== want[11:0] || tx_en_a !== want[25] ||
            tx_en_b !== want[26]) begin
          fail($sformatf("cycle %0d: a %h b %h en %b%b, expected a %h b %h en %b%b", base + cycle - 1,
                         afe_a_sampled, afe_b_sampled, tx_en_b, tx_en_a, want[23:12], want[11:0], want[26], want[25]));
        end
        if (want[24] && idle) begin
          fail($sformatf("cycle %0d: idle while a sample is sent", base + cycle - 1));
        end
        if (in_valid && idle) begin
          fail($sformatf("cycle %0d: idle while a sample arrives", base + cycle - 1));
        end
      end
      if (cycle < length) begin
        vector = stimulus[base + cycle];
        cfg_port_b_en = vector[35];
        cfg_port_a_en = vector[34];
        in_valid = vector[33];
        in_first = vector[32];
        in_re = vector[31:16];
        in_im = vector[15:0];
      end
    end
    in_valid = 1'b0;
    in_first = 1'b0;
    in_re = 'x;
    in_im = 'x;
  endtask

  // Guard buffer holds the last symbol's first G samples
  task automatic check_guard(input int base, input int guard);
    int start_errors;
    start_errors = errors;
    for (int word = 0; word < guard / 2; word++) begin
      check_read(10'(word), guard_words[base + word]);
    end
    if (errors != start_errors) begin
      $display("CHECK guard buffer contents: FAIL");
    end
  endtask

  // A reset launched just after a rising edge, as the reset synchronizer launches it.
  // The forwarded clocks are high there and must fall with the reset and stay low.
  task automatic reset_checks();
    int start_errors;
    int clock_edges;
    start_errors = errors;
    @(posedge clk);
    #1;
    running = 1'b0;
    if (afe_a_clk !== 1'b1 || afe_b_clk !== 1'b1) begin
      fail("forwarded clock not high before the reset");
    end
    rst_n = 1'b0;
    #1;
    if (afe_a_clk !== 1'b0 || afe_b_clk !== 1'b0) begin
      fail("forwarded clock not held low by the reset");
    end
    clock_edges = 0;
    fork
      begin
        repeat (8) @(posedge clk);
        #1;
        rst_n = 1'b1;
      end
      begin
        while (!rst_n) begin
          @(afe_a_clk or afe_b_clk or rst_n);
          if (!rst_n) begin
            clock_edges++;
          end
        end
      end
    join
    if (clock_edges != 0) begin
      fail("forwarded clock moved while in reset");
    end
    if (afe_a_clk !== 1'b0 || afe_b_clk !== 1'b0 || afe_a_data !== '0 || afe_b_data !== '0 || tx_en_a || tx_en_b ||
        !idle) begin
      fail("outputs not cleared by reset");
    end

    // The release lands in a high phase of clk, and the clocks start on the next rising edge
    @(negedge clk);
    if (afe_a_clk !== 1'b0 || afe_b_clk !== 1'b0) begin
      fail("forwarded clock not low until the first rising clk edge after the reset");
    end
    running = 1'b1;
    repeat (4) @(negedge clk);
    $display("CHECK reset: %s", errors == start_errors ? "pass" : "FAIL");
  endtask

  initial begin
    int file;
    int guard;
    int beta;
    int length;
    string name;
    int base;
    int guard_base;
    int segment_errors;
    string vector_dir;

    if (!$value$plusargs("vectors=%s", vector_dir)) begin
      vector_dir = ".";
    end
    $readmemh({vector_dir, "/stimulus.hex"}, stimulus);
    $readmemh({vector_dir, "/expected.hex"}, expected);
    $readmemh({vector_dir, "/guard.hex"}, guard_words);

    // Reset
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    running = 1'b1;
    if (idle !== 1'b1) begin
      fail("not idle after reset");
    end

    bus_checks();

    file = $fopen({vector_dir, "/segments.txt"}, "r");
    if (file == 0) begin
      $fatal(1, "no segments file in %s", vector_dir);
    end
    base = 0;
    guard_base = 0;
    while ($fscanf(file, "%d %d %d %s\n", guard, beta, length, name) == 4) begin
      segment_errors = errors;

      // Settings change only while idle
      @(negedge clk);
      if (idle !== 1'b1) begin
        fail($sformatf("%s: not idle start_errors the segment", name));
      end
      if (u_dut.gate_enable !== 1'b0) begin
        fail($sformatf("%s: clock gate open while idle", name));
      end
      cfg_guard = 11'(guard);
      cfg_beta = 8'(beta);
      repeat (2) @(negedge clk);

      run_segment(base, length);
      check_guard(guard_base, guard);
      $display("CHECK %s (G %0d, beta %0d, %0d cycles): %s", name, guard, beta, length,
               errors == segment_errors ? "pass" : "FAIL");
      base += length;
      guard_base += guard / 2;
    end
    $fclose(file);

    if (base == 0) begin
      fail("no segments were run");
    end
    reset_checks();
    $display("%0d cycles checked, %0d mismatches", checked, errors);
    if (errors == 0) begin
      $display("TX_OUT PASS");
      $finish;
    end else begin
      $display("TX_OUT FAIL");
      $fatal(1, "tx_out testbench failed");
    end
  end

endmodule
