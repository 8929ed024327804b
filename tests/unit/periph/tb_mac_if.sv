// MAC interface and its resets against a MAC model and a FIFO reader
`timescale 1ns / 1fs

module tb_mac_if;

  // Clocks, MAC offset in ppm and start phase from plusargs
  real mac_ppm;
  real mac_phase;
  real mac_half_period;
  logic core_clk = 1'b0;
  logic mac_clk = 1'b0;
  logic mac_clk_running = 1'b1;

  initial begin
    if (!$value$plusargs("mac_ppm=%f", mac_ppm)) begin
      mac_ppm = 100.0;
    end
    mac_phase = real'($urandom_range(9999)) / 1000.0;
    mac_half_period = 5.0 * (1.0 + mac_ppm * 1.0e-6);
    $display("mac_clk offset %0.1f ppm, phase %0.3f ns", mac_ppm, mac_phase);
  end

  always #5.0 core_clk = ~core_clk;

  initial begin
    #(mac_phase);
    forever begin
      #(mac_half_period);
      if (mac_clk_running) begin
        mac_clk = ~mac_clk;
      end
    end
  end

  // Design under test
  logic rst_n = 1'b1;
  logic dp_reset_start = 1'b0;
  logic mac_reset_start = 1'b0;
  logic dp_reset_busy;
  logic mac_reset_busy;
  logic mac_clk_g;
  logic spi_sclk_g;
  logic rst_core_n;
  logic rst_dp_n;
  logic rst_macif_core_n;
  logic rst_macif_mac_n;
  logic rst_spi_transfer_n;

  logic [15:0] mac_data = '0;
  logic mac_valid = 1'b0;
  logic mac_sym_start = 1'b0;
  logic mac_buf_free;
  logic buf_ready = 1'b1;
  logic fifo_empty;
  logic fifo_pop;
  logic [15:0] fifo_word;
  logic fifo_has_word;
  logic fifo_end;
  logic strobe;
  logic ev_overflow;

  clk_rst u_clk_rst (
    .core_clk           (core_clk),
    .mac_clk            (mac_clk),
    .spi_sclk           (1'b0),
    .rst_n              (rst_n),
    .spi_cs_n           (1'b1),
    .scan_mode          (1'b0),
    .dp_reset_start     (dp_reset_start),
    .mac_reset_start    (mac_reset_start),
    .dp_reset_busy      (dp_reset_busy),
    .mac_reset_busy     (mac_reset_busy),
    .mac_clk_g          (mac_clk_g),
    .spi_sclk_g         (spi_sclk_g),
    .rst_core_n         (rst_core_n),
    .rst_dp_n           (rst_dp_n),
    .rst_macif_core_n   (rst_macif_core_n),
    .rst_macif_mac_n    (rst_macif_mac_n),
    .rst_spi_transfer_n (rst_spi_transfer_n)
  );

  mac_if u_mac_if (
    .clk              (core_clk),
    .mac_clk_g        (mac_clk_g),
    .rst_core_n       (rst_core_n),
    .rst_macif_core_n (rst_macif_core_n),
    .rst_macif_mac_n  (rst_macif_mac_n),
    .scan_en          (1'b0),
    .mac_data         (mac_data),
    .mac_valid        (mac_valid),
    .mac_sym_start    (mac_sym_start),
    .mac_buf_free     (mac_buf_free),
    .buf_ready        (buf_ready),
    .fifo_empty       (fifo_empty),
    .fifo_pop         (fifo_pop),
    .fifo_word        (fifo_word),
    .fifo_has_word    (fifo_has_word),
    .fifo_end         (fifo_end),
    .strobe           (strobe),
    .ev_overflow      (ev_overflow)
  );

  // Check bookkeeping
  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL at %0t: %s", $realtime, message);
    end
  endtask

  // FIFO reader, records every entry it pops
  int pop_percent = 100;
  logic [17:0] received [$];
  realtime received_time [$];

  logic pop_enable = 1'b1;

  assign fifo_pop = !fifo_empty && pop_enable;

  always @(posedge core_clk) begin
    pop_enable <= ($urandom_range(99) < pop_percent);
    if (fifo_pop) begin
      received.push_back({fifo_has_word, fifo_end, fifo_word});
      received_time.push_back($realtime);
    end
  end

  // Strobe and overflow pulses with their times
  realtime strobe_time [$];
  int overflow_pulses = 0;

  always @(posedge core_clk) begin
    if (strobe === 1'b1) begin
      strobe_time.push_back($realtime);
    end
    if (ev_overflow === 1'b1) begin
      overflow_pulses++;
    end
    if (rst_core_n === 1'b1 && rst_macif_core_n === 1'b1) begin
      if (strobe !== 1'b0 && strobe !== 1'b1) begin
        check(0, "strobe unknown out of reset");
      end
      if (fifo_empty !== 1'b0 && fifo_empty !== 1'b1) begin
        check(0, "fifo_empty unknown out of reset");
      end
    end
  end

  // The free flag must be low while the MAC side is in reset, and from the
  // fourth mac_clk edge after the core side entered reset until it leaves
  int core_reset_age = 0;
  int free_violations = 0;
  bit started = 1'b0;

  always @(posedge mac_clk_g) begin
    if (rst_macif_core_n !== 1'b1) begin
      core_reset_age++;
    end else begin
      core_reset_age = 0;
    end
    if (started && (rst_macif_mac_n !== 1'b1 || core_reset_age >= 4) && mac_buf_free !== 1'b0) begin
      free_violations++;
      if (free_violations == 1) begin
        $display("mac_buf_free high during reset at %0t", $realtime);
      end
    end
  end

  // MAC model: sends on mac_clk, and after it sees mac_buf_free low it
  // sends at most the four words the interface allows
  logic [15:0] queue_data [$];
  logic queue_start [$];
  logic queue_valid [$];
  int grace = 4;
  bit obey_free = 1'b1;
  bit send_any_time = 1'b0;

  task automatic mac_queue(input logic [15:0] data, input logic valid, input logic start);
    queue_data.push_back(data);
    queue_valid.push_back(valid);
    queue_start.push_back(start);
  endtask

  always @(posedge mac_clk) begin
    if (mac_buf_free === 1'b1) begin
      grace = 4;
    end

    #0.5;
    mac_valid <= 1'b0;
    mac_sym_start <= 1'b0;
    mac_data <= 16'hxxxx;
    if (queue_data.size() > 0 && (send_any_time || !obey_free || mac_buf_free === 1'b1 || grace > 0)) begin
      if (mac_buf_free !== 1'b1 && obey_free && !send_any_time) begin
        grace--;
      end
      mac_data <= queue_data.pop_front();
      mac_valid <= queue_valid.pop_front();
      mac_sym_start <= queue_start.pop_front();
    end
  end

  task automatic wait_mac_idle();
    while (queue_data.size() > 0) begin
      @(posedge mac_clk);
    end
    repeat (2) @(posedge mac_clk);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // Chip reset at its minimum length
  task automatic chip_reset();
    @(posedge core_clk);
    #1.3;
    rst_n = 1'b0;
    #50.0;
    rst_n = 1'b1;
  endtask

  task automatic soft_reset(input bit dp, input bit mac);
    @(posedge core_clk);
    #0.5;
    dp_reset_start = dp;
    mac_reset_start = mac;
    @(posedge core_clk);
    #0.5;
    dp_reset_start = 1'b0;
    mac_reset_start = 1'b0;
  endtask

  task automatic wait_free();
    int guard_cycles = 0;
    while (mac_buf_free !== 1'b1 && guard_cycles < 2000) begin
      @(posedge mac_clk);
      guard_cycles++;
    end
    check(mac_buf_free === 1'b1, "mac_buf_free never rose");
  endtask

  task automatic clear_records();
    received.delete();
    received_time.delete();
    strobe_time.delete();
    overflow_pulses = 0;
  endtask

  // Flow with back pressure: every entry arrives once and in order
  task automatic test_flow(input int words, input int percent);
    logic [17:0] expected [$];
    int strobes = 0;
    clear_records();
    pop_percent = percent;
    for (int index = 0; index < words; index++) begin
      logic start;
      logic valid;
      logic [15:0] data;
      data = 16'(index * 16'h2F1B + 16'h55);
      valid = ($urandom_range(15) != 0);
      start = ($urandom_range(9) == 0) || !valid;
      if (start) begin
        strobes++;
      end
      mac_queue(data, valid, start);
      // Successive strobes must be two mac_clk cycles apart
      if (start) begin
        mac_queue(16'h0, 1'b0, 1'b0);
      end
      expected.push_back({valid, start, valid ? data : 16'hxxxx});
    end
    wait_mac_idle();
    pop_percent = 100;
    wait_core(40);
    check(received.size() == expected.size(),
          $sformatf("flow received %0d entries, expected %0d", received.size(), expected.size()));
    for (int index = 0; index < expected.size() && index < received.size(); index++) begin
      logic [17:0] got;
      got = received[index];
      if (expected[index][17]) begin
        check(got === expected[index], $sformatf("entry %0d is %h, expected %h", index, got, expected[index]));
      end else begin
        check(got[17:16] === expected[index][17:16], $sformatf("entry %0d flags %b, expected %b", index, got[17:16], expected[index][17:16]));
      end
    end
    check(strobe_time.size() == strobes, $sformatf("flow gave %0d strobes, expected %0d", strobe_time.size(), strobes));
    check(overflow_pulses == 0, $sformatf("flow raised %0d overflows", overflow_pulses));
    $display("flow: %0d entries, %0d strobes at %0d%% reads", expected.size(), strobes, percent);
  endtask

  // Overflow: the reader stops and the MAC ignores the flag
  task automatic test_overflow();
    clear_records();
    pop_percent = 0;
    wait_core(4);
    obey_free = 1'b0;
    for (int index = 0; index < 30; index++) begin
      mac_queue(16'(16'h1000 + index), 1'b1, 1'b0);
    end
    wait_mac_idle();
    mac_queue(16'h0, 1'b0, 1'b0);
    mac_queue(16'h0, 1'b0, 1'b0);
    for (int index = 0; index < 3; index++) begin
      mac_queue(16'(16'h2000 + index), 1'b1, 1'b0);
    end
    wait_mac_idle();
    wait_core(10);
    check(overflow_pulses == 2, $sformatf("two runs of lost words gave %0d overflow pulses", overflow_pulses));
    check(mac_buf_free === 1'b0, "mac_buf_free high with a full FIFO");
    pop_percent = 100;
    wait_core(60);
    obey_free = 1'b1;
    check(received.size() >= 16 && received.size() <= 17,
          $sformatf("full FIFO delivered %0d words", received.size()));
    for (int index = 0; index < received.size(); index++) begin
      check(received[index] === {2'b10, 16'(16'h1000 + index)}, $sformatf("overflow entry %0d is %h", index, received[index]));
    end
    clear_records();
    wait_free();
    mac_queue(16'h3000, 1'b1, 1'b1);
    wait_mac_idle();
    wait_core(20);
    check(received.size() == 1 && received[0] === {2'b11, 16'h3000}, "word after an overflow was not delivered");
    check(overflow_pulses == 0, "overflow pulse without a lost word");
    $display("overflow: two runs of lost words, two pulses");
  endtask

  // buf_ready gates the flag
  task automatic test_buf_ready();
    int low_edges;
    clear_records();
    wait_free();
    @(posedge core_clk);
    buf_ready = 1'b0;
    low_edges = 0;
    while (mac_buf_free === 1'b1) begin
      @(posedge mac_clk);
      low_edges++;
    end
    check(low_edges <= 5, $sformatf("mac_buf_free fell %0d mac_clk edges after buf_ready", low_edges));
    wait_core(20);
    check(mac_buf_free === 1'b0, "mac_buf_free high while buf_ready is low");
    @(posedge core_clk);
    buf_ready = 1'b1;
    wait_free();
    $display("buf_ready: flag fell after %0d mac_clk edges", low_edges);
  endtask

  // Reset at a given offset from a strobe crossing. Words and strobes sent
  // while either side is in reset must never appear; the first transfer once
  // mac_buf_free rises must appear exactly once.
  localparam int RESET_CHIP = 0;
  localparam int RESET_DP = 1;
  localparam int RESET_MAC = 2;
  localparam int RESET_DP_MAC = 3;
  localparam int RESET_MAC_CHIP = 4;

  realtime longest_soft_reset = 0.0;
  int longest_soft_cycles = 0;

  task automatic test_reset(input int kind, input int offset);
    realtime reset_start;
    realtime release_time;
    int strobes_before;
    int poison_sent;
    int post_words;
    bit pre_seen_order;
    logic [17:0] entry;

    clear_records();
    wait_free();

    // A symbol whose strobe is crossing when the reset starts
    mac_queue(16'hA000, 1'b1, 1'b0);
    mac_queue(16'hA001, 1'b1, 1'b1);
    @(posedge mac_clk);
    while (!(mac_sym_start === 1'b1)) begin
      @(posedge mac_clk);
    end
    repeat (offset) @(posedge core_clk);

    // Reset, with poison traffic while either side is in reset
    reset_start = $realtime;
    fork
      begin
        case (kind)
          RESET_CHIP: chip_reset();
          RESET_DP: soft_reset(1'b1, 1'b0);
          RESET_MAC: soft_reset(1'b0, 1'b1);
          RESET_DP_MAC: soft_reset(1'b1, 1'b1);
          default: begin
            soft_reset(1'b0, 1'b1);
            wait_core(2);
            chip_reset();
          end
        endcase
      end
    join_none
    wait (rst_macif_core_n !== 1'b1);
    send_any_time = 1'b1;
    poison_sent = 0;
    while (rst_macif_core_n !== 1'b1 || rst_macif_mac_n !== 1'b1 || rst_n !== 1'b1) begin
      @(posedge mac_clk);
      if (queue_data.size() == 0) begin
        mac_queue(16'hDEAD, 1'b1, 1'b1);
        poison_sent++;
      end
      if ($realtime - reset_start > 2000.0) begin
        break;
      end
    end
    queue_data.delete();
    queue_valid.delete();
    queue_start.delete();
    grace = 0;
    send_any_time = 1'b0;
    release_time = $realtime;
    check(rst_macif_core_n === 1'b1 && rst_macif_mac_n === 1'b1, "reset did not end");
    check(poison_sent > 0, "no transfer was tried during the reset");

    // First transfer after the reset, in the first cycle the flag is high
    mac_queue(16'hB000, 1'b1, 1'b1);
    mac_queue(16'h0, 1'b0, 1'b0);
    mac_queue(16'hB001, 1'b1, 1'b0);
    mac_queue(16'h0, 1'b0, 1'b1);
    wait_mac_idle();
    wait_core(30);

    if (kind != RESET_CHIP && kind != RESET_MAC_CHIP) begin
      check(!dp_reset_busy && !mac_reset_busy, "soft reset still busy after both sides released");
    end

    // Pre-reset entries may arrive only as an ordered prefix before the
    // core side went into reset
    strobes_before = 0;
    foreach (strobe_time[index]) begin
      if (strobe_time[index] < release_time) begin
        strobes_before++;
      end
    end
    check(strobes_before <= 1, $sformatf("reset %0d at %0d: %0d strobes from one", kind, offset, strobes_before));
    check(strobe_time.size() - strobes_before == 2,
          $sformatf("reset %0d at %0d: %0d strobes after the reset, expected 2", kind, offset, strobe_time.size() - strobes_before));

    post_words = 0;
    pre_seen_order = 1'b1;
    foreach (received[index]) begin
      entry = received[index];
      check(entry[15:0] !== 16'hDEAD, $sformatf("reset %0d at %0d: word sent in reset was delivered", kind, offset));
      if (entry[15:12] == 4'hA) begin
        check(received_time[index] < release_time, $sformatf("reset %0d at %0d: old word after the reset", kind, offset));
        check(entry[15:0] == 16'(16'hA000 + index), $sformatf("reset %0d at %0d: old words out of order", kind, offset));
      end
      if (entry[15:12] == 4'hB || (entry[17:16] == 2'b01 && received_time[index] >= release_time)) begin
        post_words++;
      end
    end
    check(post_words == 3, $sformatf("reset %0d at %0d: %0d entries after the reset, expected 3", kind, offset, post_words));
    if (post_words == 3) begin
      int first;
      first = received.size() - 3;
      check(received[first] === {2'b11, 16'hB000}, $sformatf("reset %0d at %0d: first entry after reset %h", kind, offset, received[first]));
      check(received[first + 1] === {2'b10, 16'hB001}, "second entry after reset");
      check(received[first + 2][17:16] === 2'b01, "end marker after reset");
    end
    check(free_violations == 0, $sformatf("reset %0d at %0d: mac_buf_free high during reset", kind, offset));
    check(overflow_pulses == 0, $sformatf("reset %0d at %0d: overflow pulse", kind, offset));
  endtask

  // Soft reset lengths, measured from the write to the last release
  task automatic measure_soft_reset(input bit dp, input bit mac);
    realtime started;
    realtime ended;
    int cycles;
    wait_free();
    @(posedge core_clk);
    #0.5;
    dp_reset_start = dp;
    mac_reset_start = mac;
    started = $realtime;
    @(posedge core_clk);
    #0.5;
    dp_reset_start = 1'b0;
    mac_reset_start = 1'b0;
    cycles = 1;
    while (dp_reset_busy || mac_reset_busy || rst_macif_core_n !== 1'b1 || rst_dp_n !== 1'b1) begin
      @(posedge core_clk);
      #0.5;
      cycles++;
    end
    ended = $realtime;
    if (cycles > longest_soft_cycles) begin
      longest_soft_cycles = cycles;
    end
    check(ended - started <= 16 * 10.0 + 8 * 2.0 * mac_half_period,
          $sformatf("soft reset took %0.1f ns", ended - started));
  endtask

  // A soft reset waits for mac_clk and then completes
  task automatic test_stopped_mac_clk();
    wait_free();
    mac_clk_running = 1'b0;
    wait_core(3);
    soft_reset(1'b1, 1'b0);
    wait_core(100);
    check(dp_reset_busy === 1'b1, "DP reset ended without mac_clk");
    check(rst_macif_core_n === 1'b0 && rst_dp_n === 1'b0, "core side left reset without mac_clk");
    mac_clk_running = 1'b1;
    wait_core(40);
    check(dp_reset_busy === 1'b0 && rst_dp_n === 1'b1, "DP reset did not end after mac_clk resumed");
    wait_free();
  endtask

  // Strobe latency from the sampling mac_clk edge to the pulse
  task automatic measure_strobe_latency(output realtime latency);
    realtime sent;
    clear_records();
    wait_free();
    mac_queue(16'hC000, 1'b1, 1'b1);
    while (!(mac_sym_start === 1'b1)) begin
      @(posedge mac_clk);
    end
    @(posedge mac_clk);
    sent = $realtime;
    wait (strobe_time.size() > 0);
    latency = strobe_time[0] - sent;
    wait_mac_idle();
    wait_core(10);
  endtask

  // Sequence
  initial begin
    realtime latency;
    realtime worst_latency;

    #3.0;
    rst_n = 1'b0;
    #50.0;
    rst_n = 1'b1;
    started = 1'b1;
    latency = $realtime;
    wait_free();
    $display("mac_buf_free rose %0.1f ns after rst_n", $realtime - latency);

    test_flow(400, 100);
    test_flow(400, 20);
    test_flow(400, 3);
    test_overflow();
    test_buf_ready();

    worst_latency = 0.0;
    for (int index = 0; index < 8; index++) begin
      measure_strobe_latency(latency);
      if (latency > worst_latency) begin
        worst_latency = latency;
      end
    end
    $display("strobe latency: at most %0.2f ns from the sampling mac_clk edge", worst_latency);

    for (int kind = RESET_CHIP; kind <= RESET_MAC_CHIP; kind++) begin
      for (int offset = 0; offset <= 9; offset++) begin
        test_reset(kind, offset);
      end
    end
    $display("resets: 5 kinds at 10 offsets each");

    for (int index = 0; index < 4; index++) begin
      measure_soft_reset(1'b1, 1'b0);
      measure_soft_reset(1'b0, 1'b1);
      measure_soft_reset(1'b1, 1'b1);
    end
    $display("soft reset: longest %0d core cycles", longest_soft_cycles);

    test_stopped_mac_clk();
    test_flow(200, 50);

    if (errors == 0) begin
      $display("PASS tb_mac_if: %0d checks", checks);
    end else begin
      $display("FAIL tb_mac_if: %0d of %0d checks failed", errors, checks);
      $fatal(1, "tb_mac_if failed");
    end
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "tb_mac_if timed out");
  end

endmodule
