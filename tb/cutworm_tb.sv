`timescale 1ns/1ps

// Top-level testbench of cutworm_tx
module cutworm_tb;

  // Limits and sizes
  localparam int LatencyLimit = 4160;
  localparam int LatencySpread = 2;
  localparam int MaxWords = 65536;
  localparam int MaxSamples = 262144;
  localparam int MaxSymbols = 256;
  localparam int MaxBursts = 64;
  localparam int SpiHalfPs = 25000;
  localparam int SpiGapPs = 100000;
  localparam int ResetLowPs = 50000;
  localparam int SpiEffectCycles = 8;
  localparam logic [31:0] ChipId = 32'h4354_5831;

  // Registers
  localparam int RegId = 0;
  localparam int RegCtrl = 1;
  localparam int RegGuard = 2;
  localparam int RegStatus = 3;
  localparam int RegIrqEnable = 4;
  localparam int RegSymbols = 5;

  localparam int CtrlRun = 0;
  localparam int CtrlPortA = 1;
  localparam int CtrlPortB = 2;
  localparam int CtrlDpReset = 8;
  localparam int CtrlMacReset = 9;

  localparam int StatusIdle = 0;
  localparam int StatusRefused = 1;
  localparam int StatusShort = 2;
  localparam int StatusLong = 3;
  localparam int StatusDropped = 4;
  localparam int StatusOverflow = 5;
  localparam logic [31:0] StatusEvents = 32'h3E;

  // Memories
  localparam int MemTable = 1;
  localparam int MemCodebook = 2;
  localparam int MemBuffer0 = 3;
  localparam int MemGuardBuffer = 12;
  localparam int MemTwiddle = 11;

  // Strobe placement within a slot
  localparam int PlaceEarly = 0;
  localparam int PlaceMiddle = 1;
  localparam int PlaceRandom = 2;
  localparam int PlaceLate = 3;

  // Pins
  logic core_clk = 1'b0;
  logic mac_clk = 1'b0;
  logic rst_n = 1'b1;
  logic [15:0] mac_data = '0;
  logic mac_valid = 1'b0;
  logic mac_sym_start = 1'b0;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b0;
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

  cutworm_tx dut (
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

  // Run settings
  string test_name = "workload";
  int seed = 1;
  bit keep_going = 1'b0;
  bit verbose = 1'b0;
  real core_period_ns = 10.0;
  longint watchdog_ns = 30_000_000;

  // Clocks
  int core_half_ps = 5000;
  int mac_high_ps = 5000;
  int mac_low_ps = 5000;
  int mac_phase_ps = 3300;
  bit mac_clock_stopped = 1'b0;
  longint core_cycle = 0;
  longint mac_cycle = 0;

  initial begin : core_clock
    if ($value$plusargs("period_ns=%f", core_period_ns)) begin
      core_half_ps = int'(core_period_ns * 500.0);
    end
    forever begin
      #(core_half_ps * 1ps);
      if (!core_clk) begin
        core_cycle++;
      end
      afe_edge_watch();
      core_clk = ~core_clk;
    end
  end

  initial begin : mac_clock
    #1ps;
    #(mac_phase_ps * 1ps);
    forever begin
      while (mac_clock_stopped) begin
        #(mac_low_ps * 1ps);
      end
      mac_cycle++;
      mac_clk = 1'b1;
      #(mac_high_ps * 1ps);
      mac_clk = 1'b0;
      #(mac_low_ps * 1ps);
    end
  end

  // MAC clock offset
  task automatic set_mac_ppm(int ppm);
    int period_ps;
    period_ps = 10000 + (10000 * ppm) / 1_000_000;
    mac_high_ps = period_ps / 2;
    mac_low_ps = period_ps - mac_high_ps;
    $display("NOTE MAC clock period %0d ps (%0d ppm)", period_ps, ppm);
  endtask

  task automatic wait_core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_ns(int count);
    #(count * 1ns);
  endtask

  // Error accounting
  int error_count = 0;
  int bursts_seen = 0;
  int releases_checked = 0;
  int check_error_start = 0;
  string check_name = "";
  int check_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 60) begin
      $display("ERROR %0.1f ns: %s", $realtime, message);
    end
  endfunction

  task automatic bench_finish();
    $display("SUMMARY %0d checks, %0d bursts, %0d chip reset releases, %0d errors, %0.1f us simulated", check_count,
             bursts_seen, releases_checked, error_count, $realtime / 1000.0);
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", error_count);
      $finish;
    end
  endtask

  task automatic check_begin(string name);
    check_name = name;
    check_error_start = error_count;
  endtask

  task automatic check_end(string detail);
    check_count++;
    if (error_count == check_error_start) begin
      $display("CHECK %s: pass %s", check_name, detail);
    end else begin
      $display("CHECK %s: FAIL %0d errors %s", check_name, error_count - check_error_start, detail);
      if (!keep_going) begin
        bench_finish();
      end
    end
  endtask

  function automatic void expect_equal(string what, logic [31:0] seen, logic [31:0] expected);
    if (seen !== expected) begin
      fail($sformatf("%s: read 0x%08h, expected 0x%08h", what, seen, expected));
    end
  endfunction

  initial begin : watchdog
    forever begin
      #1us;
      if ($realtime > real'(watchdog_ns)) begin
        fail($sformatf("watchdog: %0d ns of simulated time passed", watchdog_ns));
        bench_finish();
      end
    end
  end

  // Case vectors
  string case_name = "";
  logic [31:0] config_values [0:7];
  logic [15:0] case_table [0:2046];
  logic [47:0] case_codebook [0:255];
  logic [47:0] case_twiddle [0:255];
  logic [15:0] sym_words [0:MaxSymbols-1];
  logic [11:0] sym_burst [0:MaxSymbols-1];
  logic [15:0] case_words [0:MaxWords-1];
  logic [31:0] burst_len [0:MaxBursts-1];
  logic [11:0] expect_a [0:MaxSamples-1];
  logic [11:0] expect_b [0:MaxSamples-1];

  int case_guard;
  int case_code;
  int case_beta;
  int case_symbols;
  int case_bursts;
  int case_slot;
  logic [31:0] case_ctrl;
  bit case_has_bpsk;
  int sym_first_word [0:MaxSymbols];
  int sym_index_in_burst [0:MaxSymbols-1];
  int sym_number [0:MaxSymbols-1];
  int burst_first_sample [0:MaxBursts];
  int burst_symbol_count [0:MaxBursts-1];

  function automatic int beta_of(int code);
    case (code)
      0: return 0;
      1: return 8;
      2: return 16;
      3: return 32;
      4: return 64;
      5: return 128;
      default: return -1;
    endcase
  endfunction

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  bit load_request = 1'b0;
  string load_name = "";

  always begin : loader
    wait (load_request);
    load_body(load_name);
    load_request = 1'b0;
  end

  task automatic load_case(string name);
    load_name = name;
    load_request = 1'b1;
    wait (!load_request);
  endtask

  task automatic load_body(string name);
    string folder;
    int words_total;
    int samples_total;
    int number;

    folder = {"tests/cases/", name, "/"};
    case_name = name;
    check_begin({"vectors ", name});
    if (!file_exists({folder, "config.hex"})) begin
      fail({"case folder missing or incomplete: ", folder});
      check_end("");
      bench_finish();
    end

    for (int i = 0; i < 8; i++) begin
      config_values[i] = 'x;
    end
    for (int i = 0; i < MaxSymbols; i++) begin
      sym_words[i] = '0;
      sym_burst[i] = '0;
    end
    $readmemh({folder, "config.hex"}, config_values);
    $readmemh({folder, "table.hex"}, case_table);
    $readmemh({folder, "codebook.hex"}, case_codebook);
    $readmemh({folder, "twiddle.hex"}, case_twiddle);
    $readmemh({folder, "sym_words.hex"}, sym_words);
    $readmemh({folder, "sym_burst.hex"}, sym_burst);
    $readmemh({folder, "words.hex"}, case_words);
    $readmemh({folder, "burst_len.hex"}, burst_len);
    $readmemh({folder, "expect_a.hex"}, expect_a);
    $readmemh({folder, "expect_b.hex"}, expect_b);

    case_guard = int'(config_values[0]);
    case_code = int'(config_values[1]);
    case_beta = beta_of(case_code);
    case_symbols = int'(config_values[2]);
    case_bursts = int'(config_values[3]);
    case_ctrl = config_values[4];
    case_slot = 4096 + case_guard - case_beta;

    if (case_beta < 0 || case_guard < 32 || case_guard > 1024 || case_guard % 32 != 0 || 2 * case_beta > case_guard) begin
      fail($sformatf("%s: guard %0d and window code %0d are not a legal setting", name, case_guard, case_code));
    end
    if (case_symbols < 1 || case_symbols > MaxSymbols || case_bursts < 1 || case_bursts > MaxBursts) begin
      fail($sformatf("%s: %0d symbols in %0d bursts is outside the bench's limits", name, case_symbols, case_bursts));
      check_end("");
      bench_finish();
    end

    // Symbol and burst indices
    words_total = 0;
    number = 0;
    for (int b = 0; b < case_bursts; b++) begin
      burst_symbol_count[b] = 0;
    end
    for (int k = 0; k < case_symbols; k++) begin
      sym_first_word[k] = words_total;
      words_total += int'(sym_words[k]);
      sym_number[k] = number;
      if (sym_burst[k] != 12'hFFF) begin
        if (int'(sym_burst[k]) >= case_bursts) begin
          fail($sformatf("%s: symbol %0d names burst %0d of %0d", name, k, sym_burst[k], case_bursts));
        end else begin
          sym_index_in_burst[k] = burst_symbol_count[int'(sym_burst[k])];
          burst_symbol_count[int'(sym_burst[k])]++;
        end
        number++;
      end
    end
    sym_first_word[case_symbols] = words_total;
    samples_total = 0;
    for (int b = 0; b < case_bursts; b++) begin
      burst_first_sample[b] = samples_total;
      samples_total += int'(burst_len[b]);
      if (int'(burst_len[b]) != burst_symbol_count[b] * case_slot + case_beta) begin
        fail($sformatf("%s: burst %0d has %0d samples, expected %0d symbols of %0d plus %0d", name, b,
                       burst_len[b], burst_symbol_count[b], case_slot, case_beta));
      end
    end
    burst_first_sample[case_bursts] = samples_total;
    if (words_total > MaxWords || samples_total > MaxSamples) begin
      fail($sformatf("%s: %0d words and %0d samples exceed the bench's arrays", name, words_total, samples_total));
    end

    // Unloaded carriers make the output depend on the symbol number.
    case_has_bpsk = 1'b0;
    for (int c = 0; c < 2047; c++) begin
      if (case_table[c][11:8] == 4'd0 || case_table[c][15:12] == 4'd0) begin
        case_has_bpsk = 1'b1;
      end
    end

    check_end($sformatf("G %0d, beta %0d, %0d symbols, %0d bursts, %0d words, %0d samples, CTRL 0x%0h%s",
                        case_guard, case_beta, case_symbols, case_bursts, words_total, samples_total, case_ctrl,
                        case_has_bpsk ? ", unloaded carriers" : ""));
  endtask

  // Unknown outputs after reset
  bit xcheck_on = 1'b0;

  always @(negedge core_clk) begin
    if (xcheck_on) begin
      if ($isunknown({irq, tx_en_a, tx_en_b, mac_buf_free, afe_a_data, afe_b_data, afe_a_clk, afe_b_clk})) begin
        fail($sformatf("unknown output: irq %b tx_en %b%b mac_buf_free %b afe_a %h afe_b %h afe clocks %b%b",
                       irq, tx_en_a, tx_en_b, mac_buf_free, afe_a_data, afe_b_data, afe_a_clk, afe_b_clk));
      end
    end
  end

  // Forwarded clocks
  bit afe_clock_check_on = 1'b0;
  int afe_clock_errors = 0;
  int cycles_out_of_reset = 0;
  int afe_a_rises = 0;
  int afe_b_rises = 0;

  always @(posedge afe_a_clk) begin
    afe_a_rises += (core_clk === 1'b1) ? 1 : 2;
  end

  always @(posedge afe_b_clk) begin
    afe_b_rises += (core_clk === 1'b1) ? 1 : 2;
  end

  always @(posedge core_clk) begin
    cycles_out_of_reset = (rst_n === 1'b1) ? cycles_out_of_reset + 1 : 0;
  end

  // A reset that lands on a rising edge may or may not let that edge's rise through.
  always @(negedge rst_n) begin
    cycles_out_of_reset = 0;
  end

  // They run through soft resets; after rst_n they start once its synchronizer has released the core.
  // Rises are counted from one falling edge to the next, since they share their time step with a rising edge.
  always @(negedge core_clk) begin
    if (afe_clock_check_on && cycles_out_of_reset > 3 && (afe_a_rises != 1 || afe_b_rises != 1)) begin
      afe_clock_errors++;
      if (afe_clock_errors <= 3) begin
        fail($sformatf("forwarded clocks out of phase or stopped in cycle %0d (edge counts %0d %0d)", core_cycle,
                       afe_a_rises, afe_b_rises));
      end
    end
    afe_a_rises = 0;
    afe_b_rises = 0;
  end

  // Chip reset release. The core leaves reset on the second rising edge of
  // core_clk after rst_n rises, and the forwarded clocks rise first on the
  // next rising edge, the third. A release within 0.5 ns of a rising edge is
  // a race in a zero-delay simulation and goes unchecked.
  //
  // The clock generator advances core_cycle before each rising edge, so a
  // forwarded clock that rises in the same time step reads the new count
  // whichever process runs first.
  realtime core_rise_time = 0;
  longint release_cycle = -1;
  bit release_a_seen = 1'b0;
  bit release_b_seen = 1'b0;

  always @(posedge core_clk) begin
    core_rise_time = $realtime;
  end

  always @(negedge core_clk) begin
    if (release_cycle >= 0 && core_cycle - release_cycle == 3) begin
      if (!release_a_seen || !release_b_seen) begin
        fail($sformatf("forwarded clocks did not start after rst_n rose (A %b, B %b)", release_a_seen, release_b_seen));
      end
      releases_checked++;
      release_cycle = -1;
    end
  end

  always @(negedge rst_n) begin
    release_cycle = -1;
  end

  always @(posedge rst_n) begin
    realtime since;
    if (afe_a_clk !== 1'b0 || afe_b_clk !== 1'b0) begin
      fail($sformatf("forwarded clocks not held low in reset (A %b, B %b)", afe_a_clk, afe_b_clk));
    end
    since = $realtime - core_rise_time;
    if (scan_mode === 1'b0 && since >= 0.5ns && since <= core_half_ps * 2 * 1ps - 0.5ns) begin
      release_cycle = core_cycle;
      release_a_seen = 1'b0;
      release_b_seen = 1'b0;
    end
  end

  task automatic check_clock_start(string port);
    if (core_cycle - release_cycle != 3 || core_clk !== 1'b1) begin
      fail($sformatf("forwarded clock %s started %0d rising edges after rst_n rose, with core_clk %b, not with the %s",
                     port, core_cycle - release_cycle, core_clk, "third"));
    end
  endtask

  always @(posedge afe_a_clk) begin
    if (release_cycle >= 0 && !release_a_seen) begin
      release_a_seen = 1'b1;
      check_clock_start("A");
    end
  end

  always @(posedge afe_b_clk) begin
    if (release_cycle >= 0 && !release_b_seen) begin
      release_b_seen = 1'b1;
      check_clock_start("B");
    end
  end

  // AFE data edges. The data must change on the falling edge of core_clk.
  // The clock process calls this just before each edge, so the data at the
  // end of each high phase are compared with those at its start, where
  // nothing else can move them. rst_n clears them at once and is left out,
  // as is scan mode.
  int data_changes = 0;
  int data_edge_errors = 0;
  string data_edge_first = "";
  string data_edge_check_first = "";
  logic [11:0] afe_a_held = '0;
  logic [11:0] afe_b_held = '0;

  function automatic void afe_edge_watch();
    if (core_clk === 1'b0) begin
      if (xcheck_on && (afe_a_data !== afe_a_held || afe_b_data !== afe_b_held)) begin
        data_changes++;
      end
      afe_a_held = afe_a_data;
      afe_b_held = afe_b_data;
    end else if (xcheck_on && rst_n === 1'b1 && scan_mode === 1'b0 &&
                 (afe_a_data !== afe_a_held || afe_b_data !== afe_b_held)) begin
      data_edge_errors++;
      if (data_edge_check_first == "") begin
        data_edge_check_first = $sformatf("in the high phase of cycle %0d, before %0.1f ns: A %h to %h, B %h to %h",
                                          core_cycle, $realtime, afe_a_held, afe_a_data, afe_b_held, afe_b_data);
      end
      if (data_edge_first == "") begin
        data_edge_first = data_edge_check_first;
      end
    end
  endfunction

  // SPI master, mode 0
  // MISO is sampled 1 ns before each rising edge, the latest a 20 MHz master would.
  logic [31:0] spi_items [0:4095];
  bit spi_request = 1'b0;
  logic [7:0] spi_request_command = '0;
  logic [15:0] spi_request_address = '0;
  int spi_request_items = 0;
  int spi_request_item_bits = 32;
  int spi_request_length = -1;
  int spi_request_tail_ps = SpiHalfPs;
  int spi_abort_grace = -1;
  string spi_abort_reason = "";

  always begin : spi_master
    int data_start;
    int length;
    int item;
    int position;
    bit out_bit;
    bit reading;

    wait (spi_request);
    reading = (spi_request_command == 8'h03);
    if (reading) begin
      for (int i = 0; i < spi_request_items; i++) begin
        spi_items[i] = '0;
      end
    end
    data_start = reading ? 32 : 24;
    length = data_start + spi_request_items * spi_request_item_bits;
    if (spi_request_length >= 0) begin
      length = spi_request_length;
    end
    spi_cs_n = 1'b0;
    for (int i = 0; i < length; i++) begin
      item = (i - data_start) / spi_request_item_bits;
      position = spi_request_item_bits - 1 - (i - data_start) % spi_request_item_bits;
      if (i < 8) begin
        out_bit = spi_request_command[7 - i];
      end else if (i < 24) begin
        out_bit = spi_request_address[23 - i];
      end else if (i < data_start || reading) begin
        out_bit = 1'b0;
      end else begin
        out_bit = spi_items[item][position];
      end
      spi_mosi = out_bit;
      #((SpiHalfPs - 1000) * 1ps);
      if (reading && i >= data_start) begin
        spi_items[item][position] = spi_miso;
      end else if (spi_miso !== 1'b0) begin
        fail($sformatf("spi_miso %b outside read data, bit %0d of a frame", spi_miso, i));
      end
      if (xcheck_on && $isunknown(spi_miso)) begin
        fail("spi_miso unknown while selected");
      end
      #1ns;
      spi_sclk = 1'b1;
      if (i == length - 1 && spi_abort_grace >= 0) begin
        monitor_abort(spi_abort_grace, SpiEffectCycles, spi_abort_reason);
        spi_abort_grace = -1;
      end
      #(SpiHalfPs * 1ps);
      spi_sclk = 1'b0;
    end
    #(spi_request_tail_ps * 1ps);
    spi_cs_n = 1'b1;
    spi_mosi = 1'($urandom);
    #(SpiGapPs * 1ps);
    spi_request = 1'b0;
  end

  // SPI frames
  task automatic spi_frame(logic [7:0] command, logic [15:0] address, int count, int item_bits, int length,
                           int tail_ps);
    if (spi_request) begin
      fail("bench fault: two SPI transfers at once");
    end
    spi_request_command = command;
    spi_request_address = address;
    spi_request_items = count;
    spi_request_item_bits = item_bits;
    spi_request_length = length;
    spi_request_tail_ps = tail_ps;
    spi_request = 1'b1;
    wait (!spi_request);
  endtask

  task automatic spi_write_items(logic [15:0] address, int count, int item_bits);
    spi_frame(8'h02, address, count, item_bits, -1, SpiHalfPs);
  endtask

  task automatic spi_read_items(logic [15:0] address, int count, int item_bits);
    spi_frame(8'h03, address, count, item_bits, -1, SpiHalfPs);
  endtask

  task automatic reg_write(int number, logic [31:0] value);
    spi_items[0] = value;
    spi_write_items(16'(number), 1, 32);
  endtask

  task automatic reg_read(int number, output logic [31:0] value);
    spi_read_items(16'(number), 1, 32);
    value = spi_items[0];
  endtask

  function automatic logic [15:0] memory_address(int memory, int word, int half);
    return 16'((memory << 12) | (word << 1) | half);
  endfunction

  // Chip state as last written
  logic [15:0] chip_table [0:2046];
  bit chip_table_known [0:2046];
  logic [47:0] chip_codebook [0:255];
  bit chip_codebook_known [0:255];
  logic [47:0] chip_twiddle [0:255];
  bit chip_twiddle_known [0:255];
  logic [31:0] chip_ctrl = '0;
  int chip_symbol_number = 0;
  bit port_a_enabled = 1'b0;
  bit port_b_enabled = 1'b0;

  initial begin
    for (int i = 0; i < 2047; i++) begin
      chip_table_known[i] = 1'b0;
    end
    for (int i = 0; i < 256; i++) begin
      chip_codebook_known[i] = 1'b0;
      chip_twiddle_known[i] = 1'b0;
    end
  end

  task automatic write_ctrl(logic [31:0] value);
    reg_write(RegCtrl, value);
    chip_ctrl = value & 32'h7;
    port_a_enabled = value[CtrlPortA];
    port_b_enabled = value[CtrlPortB];
  endtask

  // Twiddle and codebook writes
  task automatic write_wide_memory(int memory, bit is_twiddle);
    int word;
    int first;
    int last;
    int written;
    logic [47:0] value;
    bit same;

    word = 0;
    written = 0;
    while (word < 256) begin
      same = is_twiddle ? (chip_twiddle_known[word] && chip_twiddle[word] == case_twiddle[word])
                        : (chip_codebook_known[word] && chip_codebook[word] == case_codebook[word]);
      if (same) begin
        word++;
        continue;
      end
      first = word;
      last = word;
      for (int next = word + 1; next < 256 && next <= last + 3; next++) begin
        same = is_twiddle ? (chip_twiddle_known[next] && chip_twiddle[next] == case_twiddle[next])
                          : (chip_codebook_known[next] && chip_codebook[next] == case_codebook[next]);
        if (!same) begin
          last = next;
        end
      end
      for (int w = first; w <= last; w++) begin
        value = is_twiddle ? case_twiddle[w] : case_codebook[w];
        spi_items[2 * (w - first)] = value[31:0];
        spi_items[2 * (w - first) + 1] = {16'h0, value[47:32]};
        if (is_twiddle) begin
          chip_twiddle[w] = value;
          chip_twiddle_known[w] = 1'b1;
        end else begin
          chip_codebook[w] = value;
          chip_codebook_known[w] = 1'b1;
        end
      end
      spi_write_items(memory_address(memory, first, 0), 2 * (last - first + 1), 32);
      written += last - first + 1;
      word = last + 1;
    end
    $display("NOTE %s: %0d words written", is_twiddle ? "twiddles" : "codebook", written);
  endtask

  task automatic write_table();
    int index;
    int first;
    int last;
    int written;

    index = 0;
    written = 0;
    while (index < 2047) begin
      if (chip_table_known[index] && chip_table[index] == case_table[index]) begin
        index++;
        continue;
      end
      first = index;
      last = index;
      for (int next = index + 1; next < 2047 && next <= last + 4; next++) begin
        if (!(chip_table_known[next] && chip_table[next] == case_table[next])) begin
          last = next;
        end
      end
      for (int i = first; i <= last; i++) begin
        spi_items[i - first] = {16'h0, case_table[i]};
        chip_table[i] = case_table[i];
        chip_table_known[i] = 1'b1;
      end
      spi_write_items(16'((MemTable << 12) | (first + 1)), last - first + 1, 16);
      written += last - first + 1;
      index = last + 1;
    end
    $display("NOTE carrier table: %0d entries written", written);
  endtask

  // Configuration read-back
  task automatic read_back_configuration();
    int carriers [3] = '{1, 1023, 2043};
    for (int group = 0; group < 3; group++) begin
      spi_read_items(16'((MemTable << 12) | carriers[group]), 5, 16);
      for (int i = 0; i < 5; i++) begin
        expect_equal($sformatf("table carrier %0d", carriers[group] + i), spi_items[i],
                     {16'h0, chip_table[carriers[group] + i - 1]});
      end
    end
    spi_read_items(memory_address(MemCodebook, 0, 0), 4, 32);
    for (int w = 0; w < 2; w++) begin
      expect_equal($sformatf("codebook word %0d low", w), spi_items[2 * w], chip_codebook[w][31:0]);
      expect_equal($sformatf("codebook word %0d high", w), spi_items[2 * w + 1] & 32'hFFFF,
                   {16'h0, chip_codebook[w][47:32]});
    end
    spi_read_items(memory_address(MemTwiddle, 254, 0), 4, 32);
    for (int w = 0; w < 2; w++) begin
      expect_equal($sformatf("twiddle word %0d low", 254 + w), spi_items[2 * w], chip_twiddle[254 + w][31:0]);
      expect_equal($sformatf("twiddle word %0d high", 254 + w), spi_items[2 * w + 1] & 32'hFFFF,
                   {16'h0, chip_twiddle[254 + w][47:32]});
    end
  endtask

  task automatic wait_idle(int limit_us);
    logic [31:0] status;
    for (int i = 0; i < limit_us; i++) begin
      reg_read(RegStatus, status);
      if (status[StatusIdle]) begin
        return;
      end
    end
    fail("transmitter did not become idle");
  endtask

  // Soft reset, polled until done
  task automatic soft_reset(int bit_number, bit with_check);
    logic [31:0] value;
    reg_write(RegCtrl, chip_ctrl | (32'h1 << bit_number));
    for (int i = 0; i < 50; i++) begin
      reg_read(RegCtrl, value);
      if (value[bit_number] == 1'b0) begin
        break;
      end
    end
    if (with_check) begin
      expect_equal($sformatf("CTRL after soft reset bit %0d", bit_number), value, chip_ctrl);
    end
    if (bit_number == CtrlDpReset) begin
      chip_symbol_number = 0;
    end
  endtask

  task automatic clear_status();
    reg_write(RegStatus, StatusEvents);
  endtask

  // Case configuration
  bit configure_request = 1'b0;

  always begin : configurer
    wait (configure_request);
    configure_body();
    configure_request = 1'b0;
  end

  task automatic configure_case();
    configure_request = 1'b1;
    wait (!configure_request);
  endtask

  task automatic configure_body();
    logic [31:0] value;
    check_begin({"configure ", case_name});
    if (chip_ctrl[CtrlRun]) begin
      write_ctrl(chip_ctrl & ~32'h1);
    end
    wait_idle(200);
    write_wide_memory(MemTwiddle, 1'b1);
    write_wide_memory(MemCodebook, 1'b0);
    write_table();
    read_back_configuration();
    reg_write(RegGuard, 32'((case_code << 16) | case_guard));
    reg_read(RegGuard, value);
    expect_equal("GUARD", value, 32'((case_code << 16) | case_guard));
    if (chip_symbol_number != 0) begin
      soft_reset(CtrlDpReset, 1'b1);
    end
    clear_status();
    write_ctrl(case_ctrl);
    check_end("");
  endtask

  // Output monitor
  typedef struct {
    int base;
    int length;
    int head_skip;
    int tail_skip;
    bit optional;
    bit dont_care;
    bit latency_reference;
    int period;
    longint strobe_cycle;
    string label;
  } burst_t;

  burst_t pending_bursts[$];
  burst_t active_burst;
  bit monitor_on = 1'b0;
  bit monitor_active = 1'b0;
  longint active_start = 0;
  longint quiet_until = 0;
  longint settle_from = 0;
  longint quiet_since = -1;
  longint abort_cycle = -1;
  string abort_reason = "";
  int active_mismatches = 0;
  int active_enable_errors = 0;
  int active_compared = 0;
  int idle_errors = 0;
  longint latency_min = 1 << 30;
  longint latency_max = -1;
  int latency_count = 0;
  longint case_first_start = -1;
  longint case_last_end = -1;
  longint case_samples = 0;
  longint case_matched_a = 0;
  longint case_matched_b = 0;
  real case_first_start_ns = 0.0;
  real case_last_end_ns = 0.0;
  int case_first_latency = -1;

  function automatic burst_t make_burst(int burst, int first_in_burst, int count, string label);
    burst_t expected;
    expected.base = burst_first_sample[burst] + first_in_burst * case_slot;
    expected.length = count * case_slot + case_beta;
    expected.head_skip = (first_in_burst > 0) ? case_beta : 0;
    expected.tail_skip = (first_in_burst + count < burst_symbol_count[burst]) ? case_beta : 0;
    expected.optional = 1'b0;
    expected.dont_care = 1'b0;
    expected.latency_reference = 1'b1;
    expected.period = 0;
    expected.strobe_cycle = -1;
    expected.label = label;
    return expected;
  endfunction

  task automatic report_burst();
    string detail;
    detail = $sformatf("%0d samples from cycle %0d, %0d compared, latency %0d cycles", active_burst.length,
                       active_start, active_compared, active_start - active_burst.strobe_cycle);
    check_count++;
    if (active_mismatches == 0 && active_enable_errors == 0) begin
      $display("CHECK burst %s: pass %s", active_burst.label, detail);
    end else begin
      $display("CHECK burst %s: FAIL %0d sample mismatches, %0d tx_en errors, %s", active_burst.label,
               active_mismatches, active_enable_errors, detail);
      if (!keep_going) begin
        bench_finish();
      end
    end
  endtask

  // The AFE samples both ports on the rising edge of core_clk, half a period
  // after the data change on the falling edge. The monitor takes them there
  // and judges them at the next falling edge, together with the transmit
  // enables, which change on that rising edge. core_cycle then still counts
  // the rising edge on which the AFE took the sample.
  //
  // The latency is the number of core_clk cycles from the strobe to the
  // rising edge on which the AFE samples the first guard sample, that is the
  // rising edges after the mac_clk edge that samples the strobe, up to and
  // including the sampling edge.
  logic [11:0] afe_a_sampled = '0;
  logic [11:0] afe_b_sampled = '0;
  real afe_sampled_ns = 0.0;

  always @(posedge core_clk) begin
    afe_a_sampled = afe_a_data;
    afe_b_sampled = afe_b_data;
    afe_sampled_ns = $realtime;
  end

  task automatic monitor_sample();
    logic [11:0] sample_a;
    logic [11:0] sample_b;
    bit seen;
    int position;
    int index;
    bit skip;
    longint latency;

    sample_a = afe_a_sampled;
    sample_b = afe_b_sampled;
    seen = (sample_a != 12'd0) || (sample_b != 12'd0) || (tx_en_a === 1'b1) || (tx_en_b === 1'b1);

    // Burst start
    if (!monitor_active && pending_bursts.size() > 0 && seen && core_cycle >= quiet_until) begin
      active_burst = pending_bursts.pop_front();
      monitor_active = 1'b1;
      active_start = core_cycle;
      active_mismatches = 0;
      active_enable_errors = 0;
      active_compared = 0;
      latency = core_cycle - active_burst.strobe_cycle;
      if (case_first_start < 0) begin
        case_first_start = core_cycle;
        case_first_start_ns = afe_sampled_ns;
        case_first_latency = int'(latency);
      end
      if (active_burst.strobe_cycle < 0 || latency > LatencyLimit) begin
        fail($sformatf("burst %s starts %0d cycles after its strobe, above %0d", active_burst.label, latency,
                       LatencyLimit));
      end
      if (active_burst.latency_reference) begin
        latency_count++;
        if (latency < latency_min) begin
          latency_min = latency;
        end
        if (latency > latency_max) begin
          latency_max = latency;
        end
      end
    end

    if (monitor_active) begin
      position = int'(core_cycle - active_start);
      skip = active_burst.dont_care || position < active_burst.head_skip ||
             position >= active_burst.length - active_burst.tail_skip;
      index = active_burst.base + ((active_burst.period > 0) ? position % active_burst.period : position);
      if (!skip) begin
        active_compared++;
        if (sample_a === expect_a[index]) begin
          case_matched_a++;
        end
        if (sample_b === expect_b[index]) begin
          case_matched_b++;
        end
        if (sample_a !== expect_a[index] || sample_b !== expect_b[index]) begin
          active_mismatches++;
          if (active_mismatches <= 5) begin
            fail($sformatf("burst %s sample %0d: A %h B %h, expected A %h B %h", active_burst.label, position,
                           sample_a, sample_b, expect_a[index], expect_b[index]));
          end
        end
      end
      if (!active_burst.dont_care && (tx_en_a !== port_a_enabled || tx_en_b !== port_b_enabled)) begin
        active_enable_errors++;
        if (active_enable_errors <= 3) begin
          fail($sformatf("burst %s sample %0d: tx_en %b%b, expected %b%b", active_burst.label, position, tx_en_a,
                         tx_en_b, port_a_enabled, port_b_enabled));
        end
      end
      if (position >= active_burst.length - 1) begin
        monitor_active = 1'b0;
        bursts_seen++;
        case_last_end = core_cycle;
        case_last_end_ns = afe_sampled_ns;
        case_samples += active_burst.length;
        report_burst();
      end
    end else if (core_cycle >= quiet_until) begin
      if (seen) begin
        idle_errors++;
        if (idle_errors <= 5) begin
          fail($sformatf("output between bursts: A %h B %h tx_en %b%b", sample_a, sample_b, tx_en_a, tx_en_b));
        end
      end
      if (pending_bursts.size() > 0 && pending_bursts[0].strobe_cycle >= 0 &&
          core_cycle > pending_bursts[0].strobe_cycle + LatencyLimit + 4) begin
        if (pending_bursts[0].optional) begin
          $display("NOTE burst %s did not appear", pending_bursts[0].label);
        end else begin
          fail($sformatf("burst %s did not start within %0d cycles of its strobe", pending_bursts[0].label,
                         LatencyLimit));
        end
        void'(pending_bursts.pop_front());
      end
    end else if (core_cycle >= settle_from) begin
      // Reset grace, one error for each return of output
      if (!seen && quiet_since < 0) begin
        quiet_since = core_cycle;
      end else if (seen && quiet_since >= 0) begin
        fail($sformatf("output after %s went quiet: A %h B %h tx_en %b%b in cycle %0d, quiet from %0d, reset in %0d",
                       abort_reason, sample_a, sample_b, tx_en_a, tx_en_b, core_cycle, quiet_since, abort_cycle));
        quiet_since = -1;
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (monitor_on) begin
      monitor_sample();
    end
  end

  // Reset during a burst. The outputs may run on for grace_cycles, and a
  // burst may still start until the reset acts, effect_cycles after the
  // call at the latest. After that, once the outputs are quiet, they must
  // stay quiet until the next burst.
  int cut_position = -1;
  bit cut_data_set = 1'b0;

  task automatic monitor_abort(int grace_cycles, int effect_cycles, string reason);
    cut_position = monitor_active ? int'(core_cycle - active_start) : -1;
    cut_data_set = (afe_a_data !== 12'd0) || (afe_b_data !== 12'd0);
    if (monitor_active) begin
      $display("NOTE burst %s cut by %s after %0d samples, %0d compared, %0d mismatches", active_burst.label, reason,
               core_cycle - active_start, active_compared, active_mismatches);
      if (active_mismatches != 0 || active_enable_errors != 0) begin
        fail($sformatf("burst %s was wrong before the reset", active_burst.label));
      end
    end
    monitor_active = 1'b0;
    pending_bursts.delete();
    quiet_until = core_cycle + grace_cycles;
    settle_from = core_cycle + effect_cycles + 1;
    quiet_since = -1;
    abort_cycle = core_cycle;
    abort_reason = reason;
  endtask

  // MAC reset ends the burst
  task automatic monitor_truncate(int symbols);
    int length;
    length = symbols * case_slot + case_beta;
    if (monitor_active) begin
      if (active_burst.length > length) begin
        active_burst.length = length;
        active_burst.tail_skip = case_beta;
      end
    end else if (pending_bursts.size() > 0) begin
      if (pending_bursts[0].length > length) begin
        pending_bursts[0].length = length;
        pending_bursts[0].tail_skip = case_beta;
      end
    end
  endtask

  task automatic wait_bursts_done();
    while (monitor_active || pending_bursts.size() != 0) begin
      @(posedge core_clk);
    end
  endtask

  // MAC driver. The MAC may send mac_allowance more words after it sees
  // mac_buf_free low, and after it sees the flag high again it waits a
  // restart delay of 2 to mac_restart_limit MAC cycles, drawn for each rise.
  bit mac_request = 1'b0;
  bit mac_request_valid = 1'b0;
  logic [15:0] mac_request_data = '0;
  bit mac_request_strobe = 1'b0;
  bit mac_request_forced = 1'b0;
  int mac_late_words = 6;
  int mac_allowance = 6;
  int mac_restart_limit = 6;
  int mac_words_after_fall = 0;
  int mac_restart_wait = 0;
  bit mac_flag_low = 1'b0;
  bit mac_restart_skip = 1'b0;
  int unsigned mac_restart_state = 1;
  longint mac_words_sent = 0;
  int mac_wait_cycles = 0;
  bit traffic_stop = 1'b0;
  longint strobe_core_cycle = 0;
  longint strobe_mac_cycle = 0;

  // Restart delays come from a generator of their own, so that +seed sets them in any simulator.
  function automatic int mac_restart_delay();
    if (mac_restart_skip || mac_restart_limit <= 2) begin
      return mac_restart_skip ? 0 : mac_restart_limit;
    end
    mac_restart_state ^= mac_restart_state << 13;
    mac_restart_state ^= mac_restart_state >> 17;
    mac_restart_state ^= mac_restart_state << 5;
    return 2 + int'(mac_restart_state % 32'(mac_restart_limit - 1));
  endfunction

  // Flag as the MAC sees it
  task automatic mac_follow_flag();
    if (mac_buf_free === 1'b1) begin
      if (mac_flag_low) begin
        mac_flag_low = 1'b0;
        mac_words_after_fall = 0;
        mac_restart_wait = mac_restart_delay();
        mac_restart_skip = 1'b0;
      end else if (mac_restart_wait > 0) begin
        mac_restart_wait--;
      end
    end else begin
      mac_flag_low = 1'b1;
      mac_restart_wait = 0;
    end
  endtask

  function automatic bit mac_may_send();
    if (mac_buf_free === 1'b1) begin
      return mac_restart_wait == 0;
    end
    return mac_words_after_fall < mac_allowance;
  endfunction

  always @(negedge mac_clk) begin
    mac_follow_flag();
    if (mac_request && (mac_request_forced || mac_may_send())) begin
      mac_valid = mac_request_valid;
      mac_data = mac_request_valid ? mac_request_data : 16'($urandom);
      mac_sym_start = mac_request_strobe;
      if (mac_buf_free !== 1'b1) begin
        mac_words_after_fall++;
      end
      if (mac_request_valid) begin
        mac_words_sent++;
      end
      mac_request = 1'b0;
      mac_wait_cycles = 0;
    end else begin
      mac_valid = 1'b0;
      mac_sym_start = 1'b0;
      mac_data = 16'($urandom);
      if (mac_request) begin
        mac_wait_cycles++;
        if (mac_wait_cycles == 20000) begin
          fail("mac_buf_free stayed low for 20,000 MAC cycles");
        end
      end
    end
  end

  // After a reset the MAC waits for mac_buf_free to rise, so that no word goes into a FIFO in reset. It then
  // sends at once, so that the first cycle with the flag high is tested.
  task automatic mac_forget_credit();
    mac_words_after_fall = mac_allowance;
    mac_flag_low = 1'b1;
    mac_restart_skip = 1'b1;
  endtask

  task automatic mac_put(bit valid, logic [15:0] data, bit strobe, bit forced);
    mac_request_valid = valid;
    mac_request_data = data;
    mac_request_strobe = strobe;
    mac_request_forced = forced;
    mac_request = 1'b1;
    wait (!mac_request || traffic_stop);
    mac_request = 1'b0;
    if (strobe && !traffic_stop) begin
      @(posedge mac_clk);
      strobe_core_cycle = core_cycle;
      strobe_mac_cycle = mac_cycle;
    end
  endtask

  task automatic mac_wait_until(longint target);
    while (mac_cycle < target && !traffic_stop) begin
      @(posedge mac_clk);
    end
  endtask

  // Symbol player
  int strobe_place = PlaceRandom;
  bit strobe_with_word = 1'b0;
  bit strobe_hold = 1'b0;
  int played_symbols = 0;
  int played_drops = 0;
  longint burst_strobe_mac = 0;

  // Lead of the queued strobes over their grid points, counted where a
  // strobe follows its words at once rather than its placement
  int lead_count = 0;
  longint lead_min = 0;
  longint lead_max = 0;

  // Pause before a word, and a burst left unchecked, for the FIFO bound check
  int pause_word = -1;
  int pause_cycles = 0;
  bit pause_done = 1'b0;
  bit play_unchecked = 1'b0;

  bit play_request = 1'b0;
  int play_first = 0;
  int play_last = 0;
  int play_repeat = 0;

  always begin : player
    wait (play_request);
    play_body(play_first, play_last, play_repeat);
    play_request = 1'b0;
  end

  task automatic play_symbols(int first, int last);
    play_first = first;
    play_last = last;
    play_repeat = 0;
    play_request = 1'b1;
    wait (!play_request);
  endtask

  // Lone symbol as a burst
  task automatic play_repeated(int symbol, int count);
    if (case_beta != 0 || burst_symbol_count[sym_burst[symbol]] != 1) begin
      fail("bench fault: only a lone symbol without window can be repeated");
    end
    play_first = symbol;
    play_last = symbol;
    play_repeat = count;
    play_request = 1'b1;
    wait (!play_request);
  endtask

  task automatic play_body(int first, int last, int repeat_count);
    int burst;
    int in_burst;
    bit dropped;
    bit new_burst;
    int order[$];
    int k;
    longint words_start;
    longint words_end;
    bit last_with_strobe;
    int count;
    int offset;
    longint target;
    longint latest;
    longint lead;
    bit follows;
    burst_t expected;

    burst = -1;
    in_burst = 0;
    for (int i = 0; i < ((repeat_count > 0) ? repeat_count : last - first + 1); i++) begin
      order.push_back((repeat_count > 0) ? first : first + i);
    end
    for (int i = 0; i < order.size() && !traffic_stop; i++) begin
      k = order[i];
      dropped = (sym_burst[k] == 12'hFFF);
      new_burst = !dropped && (i == 0 || (repeat_count == 0 && int'(sym_burst[k]) != burst));
      last_with_strobe = strobe_with_word && sym_words[k] != 0;

      // Words
      words_start = mac_cycle;
      for (int w = 0; w < int'(sym_words[k]) - int'(last_with_strobe) && !traffic_stop; w++) begin
        if (w == pause_word) begin
          mac_wait_until(mac_cycle + pause_cycles);
          pause_done = 1'b1;
        end
        mac_put(1'b1, case_words[sym_first_word[k] + w], 1'b0, 1'b0);
      end
      words_end = mac_cycle;

      // Strobe time
      if (dropped) begin
        latest = burst_strobe_mac + longint'(in_burst - 1) * case_slot - 16;
        if (mac_cycle > latest) begin
          fail($sformatf("%s symbol %0d: the strobe to be dropped came after the queued symbol started", case_name, k));
        end
      end else if (new_burst) begin
        wait_bursts_done();
        if (case_has_bpsk && (chip_symbol_number != sym_number[k] || repeat_count > 1)) begin
          fail($sformatf("bench fault: %s symbol %0d needs symbol number %0d, the chip is at %0d", case_name, k,
                         sym_number[k], chip_symbol_number));
        end
      end else begin
        if (i + 1 < order.size() && sym_burst[order[i + 1]] == 12'hFFF) begin
          offset = 24;
        end else if (strobe_place == PlaceEarly) begin
          offset = 24;
        end else if (strobe_place == PlaceMiddle) begin
          offset = case_slot / 2;
        end else if (strobe_place == PlaceLate) begin
          offset = case_slot - 40;
        end else begin
          offset = 24 + int'($urandom % (case_slot - 80));
        end
        target = burst_strobe_mac + longint'(in_burst - 1) * case_slot + offset;
        latest = burst_strobe_mac + longint'(in_burst) * case_slot;
        follows = (mac_cycle >= target);
        mac_wait_until(target);
      end
      while (strobe_hold && !traffic_stop) begin
        @(posedge mac_clk);
      end
      if (traffic_stop) begin
        break;
      end

      // Strobe
      if (last_with_strobe) begin
        mac_put(1'b1, case_words[sym_first_word[k] + sym_words[k] - 1], 1'b1, 1'b0);
      end else begin
        mac_put(1'b0, 16'h0, 1'b1, 1'b0);
      end
      if (traffic_stop) begin
        break;
      end

      // A queued strobe must be taken on its grid point at the latest
      if (!dropped && !new_burst) begin
        lead = latest - strobe_mac_cycle;
        if (lead < 0) begin
          fail($sformatf("%s symbol %0d: strobe taken in MAC cycle %0d of the burst, %0d after its grid point",
                         case_name, k, strobe_mac_cycle - burst_strobe_mac, -lead));
        end
        if (follows) begin
          lead_min = (lead_count == 0 || lead < lead_min) ? lead : lead_min;
          lead_max = (lead_count == 0 || lead > lead_max) ? lead : lead_max;
          lead_count++;
        end
      end
      if (verbose) begin
        $display("NOTE %s symbol %0d: %0d words in %0d MAC cycles, strobe at MAC cycle %0d of the burst", case_name, k,
                 sym_words[k], words_end - words_start, new_burst ? 0 : strobe_mac_cycle - burst_strobe_mac);
      end
      if (dropped) begin
        played_drops++;
        continue;
      end
      if (new_burst) begin
        count = 0;
        for (int j = k; j <= last; j++) begin
          if (sym_burst[j] == sym_burst[k]) begin
            count++;
          end else if (sym_burst[j] != 12'hFFF) begin
            break;
          end
        end
        expected = make_burst(int'(sym_burst[k]), sym_index_in_burst[k], count,
                              $sformatf("%s %0d.%0d", case_name, sym_burst[k], sym_index_in_burst[k]));
        expected.dont_care = play_unchecked;
        expected.latency_reference = !play_unchecked;
        if (play_unchecked) begin
          expected.label = {expected.label, " unchecked"};
        end
        if (repeat_count > 0) begin
          expected.length = repeat_count * case_slot;
          expected.period = case_slot;
          expected.label = $sformatf("%s symbol %0d times %0d", case_name, k, repeat_count);
        end
        expected.strobe_cycle = strobe_core_cycle;
        pending_bursts.push_back(expected);
        burst = int'(sym_burst[k]);
        in_burst = 1;
        burst_strobe_mac = strobe_mac_cycle;
      end else begin
        in_burst++;
      end
      chip_symbol_number++;
      played_symbols++;
    end
  endtask

  // Status after a case
  task automatic check_status(logic [31:0] expected_events, int symbols);
    logic [31:0] value;
    reg_read(RegStatus, value);
    expect_equal("STATUS events", value & StatusEvents, expected_events);
    reg_read(RegSymbols, value);
    expect_equal("SYMBOLS", value, 32'(symbols));
    clear_status();
    reg_read(RegStatus, value);
    expect_equal("STATUS events after clearing", value & StatusEvents, 32'h0);
  endtask

  task automatic run_case(string name, string label);
    int drops;
    load_case(name);
    configure_case();
    case_first_start = -1;
    case_samples = 0;
    case_matched_a = 0;
    case_matched_b = 0;
    lead_count = 0;
    check_begin(label);
    drops = played_drops;
    play_symbols(0, case_symbols - 1);
    wait_bursts_done();
    check_status((played_drops != drops) ? (32'h1 << StatusDropped) : 32'h0, chip_symbol_number);
    check_end("");
  endtask

  // Pin reset, minimum length
  task automatic pulse_rst_n();
    rst_n = 1'b0;
    #(ResetLowPs * 1ps);
    rst_n = 1'b1;
    chip_ctrl = '0;
    port_a_enabled = 1'b0;
    port_b_enabled = 1'b0;
    chip_symbol_number = 0;
  endtask

  // Register defaults
  task automatic check_register_defaults();
    logic [31:0] value;
    reg_read(RegId, value);
    expect_equal("ID", value, ChipId);
    reg_read(RegCtrl, value);
    expect_equal("CTRL", value, 32'h0);
    reg_read(RegGuard, value);
    expect_equal("GUARD", value, 32'd32);
    reg_read(RegStatus, value);
    expect_equal("STATUS", value, 32'h1 << StatusIdle);
    reg_read(RegIrqEnable, value);
    expect_equal("IRQ_EN", value, 32'h0);
    reg_read(RegSymbols, value);
    expect_equal("SYMBOLS", value, 32'h0);
    if (irq !== 1'b0 || tx_en_a !== 1'b0 || tx_en_b !== 1'b0 || mac_buf_free !== 1'b0) begin
      fail($sformatf("after reset irq %b tx_en %b%b mac_buf_free %b, expected all low", irq, tx_en_a, tx_en_b,
                     mac_buf_free));
    end
  endtask

  // Throughput of the case just run. Only samples that matched the vectors
  // count, per port, over the time from the first sample at the pins to the
  // end of the last one's cycle.
  task automatic case_throughput(string label, output real msps);
    real elapsed_ns;
    longint samples;
    samples = (case_matched_a < case_matched_b) ? case_matched_a : case_matched_b;
    elapsed_ns = case_last_end_ns - case_first_start_ns + core_half_ps * 2 / 1000.0;
    check_begin({label, " throughput"});
    if (case_first_start < 0 || samples == 0 || case_samples == 0) begin
      fail("no output to measure");
      elapsed_ns = 1.0;
    end else if (case_matched_a != case_samples || case_matched_b != case_samples) begin
      fail($sformatf("%0d and %0d of %0d samples matched on ports A and B", case_matched_a, case_matched_b,
                     case_samples));
    end
    check_end($sformatf("%0d and %0d samples on ports A and B in %0.1f ns, %0d expected", case_matched_a,
                        case_matched_b, elapsed_ns, case_samples));
    msps = samples * 1000.0 / elapsed_ns;
  endtask

  // Smallest lead of a queued strobe over its grid point in the case just run
  task automatic strobe_lead(string label, string figure);
    check_begin({label, " strobe lead"});
    if (lead_count == 0) begin
      fail("no queued strobe followed its words");
    end else if (lead_min < 0) begin
      fail($sformatf("a queued strobe came %0d MAC cycles after its grid point", -lead_min));
    end
    check_end($sformatf("%0d queued strobes from %0d to %0d MAC cycles ahead of their grid points", lead_count,
                        lead_min, lead_max));
    if (lead_count > 0) begin
      $display("FIGURE %s %0d", figure, lead_min);
      $display("NOTE %s: largest strobe lead %0d cycles", label, lead_max);
    end
  endtask

  // Tests
  // Workload
  task automatic test_workload();
    real msps;
    strobe_place = PlaceEarly;
    mac_allowance = mac_late_words;
    run_case("workload", "workload");
    case_throughput("workload, G 32", msps);
    strobe_lead("workload, G 32", "strobe_lead_short_guard_cycles");
    $display("FIGURE tx_msps %0.2f", msps);
    $display("FIGURE tx_msps_short_guard %0.2f", msps);
    $display("FIGURE workload_start_ns %0.0f", case_first_start_ns);
    $display("FIGURE workload_end_ns %0.0f", case_last_end_ns);
  endtask

  // MAC clock offsets. The exact output of each burst shows that every symbol started on the grid.
  task automatic check_mac_ppm();
    check_begin("MAC clock 100 ppm fast");
    set_mac_ppm(100);
    strobe_place = PlaceMiddle;
    play_repeated(0, 4);
    wait_bursts_done();
    check_end("");
    check_begin("MAC clock 100 ppm slow");
    set_mac_ppm(-100);
    strobe_place = PlaceRandom;
    strobe_with_word = 1'b1;
    mac_allowance = 0;
    play_repeated(0, 4);
    wait_bursts_done();
    check_status(32'h0, 8);
    check_end("");
    set_mac_ppm(0);
    strobe_with_word = 1'b0;
    mac_allowance = mac_late_words;
  endtask

  // Latency at both guard limits, throughput at the longest, MAC clock offsets and resets
  task automatic test_latency();
    test_figures();
    load_case("latency_short");
    configure_case();
    check_mac_ppm();
    test_resets();
  endtask

  // Latency at both guard limits and throughput at the longest
  task automatic test_figures();
    int latency_long;
    strobe_place = PlaceEarly;
    run_case("latency_long", "latency and a lone symbol, G 1024, beta 0");
    latency_long = case_first_latency;
    run_case("latency_short", "latency, G 32, beta 0");
    $display("FIGURE latency_short_guard_cycles %0d", case_first_latency);
    $display("FIGURE latency_long_guard_cycles %0d", latency_long);
    test_sustained_long();
  endtask

  // Four back-to-back symbols at full loading and the longest guard. The case
  // shares the table of latency_short, so only GUARD changes.
  task automatic test_sustained_long();
    real msps;
    strobe_place = PlaceEarly;
    run_case("sustained_long", "sustained symbols, G 1024, beta 128");
    case_throughput("sustained symbols, G 1024", msps);
    strobe_lead("sustained symbols, G 1024", "strobe_lead_long_guard_cycles");
    $display("FIGURE tx_msps_long_guard %0.2f", msps);
  endtask

  // Long and short symbols
  task automatic check_short_long();
    logic [31:0] value;
    burst_t expected;
    int k;

    check_begin({"long and short symbols, ", case_name});
    reg_write(RegIrqEnable, (32'h1 << StatusShort) | (32'h1 << StatusLong));

    // One word too many
    for (int w = 0; w < int'(sym_words[0]); w++) begin
      mac_put(1'b1, case_words[w], 1'b0, 1'b0);
    end
    mac_put(1'b1, case_words[0], 1'b0, 1'b0);
    mac_put(1'b0, 16'h0, 1'b1, 1'b0);
    expected = make_burst(0, 0, 1, "long symbol");
    expected.dont_care = 1'b1;
    expected.latency_reference = 1'b0;
    expected.strobe_cycle = strobe_core_cycle;
    pending_bursts.push_back(expected);
    chip_symbol_number++;
    wait_bursts_done();
    reg_read(RegStatus, value);
    expect_equal("STATUS after a long symbol", value & StatusEvents, 32'h1 << StatusLong);
    if (irq !== 1'b1) begin
      fail("irq low with STATUS.LONG enabled");
    end
    clear_status();

    // One word too few
    for (int w = 0; w < int'(sym_words[0]) - 1; w++) begin
      mac_put(1'b1, case_words[w], 1'b0, 1'b0);
    end
    mac_put(1'b0, 16'h0, 1'b1, 1'b0);
    expected.label = "short symbol";
    expected.strobe_cycle = strobe_core_cycle;
    pending_bursts.push_back(expected);
    chip_symbol_number++;
    wait_bursts_done();
    reg_read(RegStatus, value);
    expect_equal("STATUS after a short symbol", value & StatusEvents, 32'h1 << StatusShort);
    if (irq !== 1'b1) begin
      fail("irq low with STATUS.SHORT enabled");
    end
    clear_status();
    wait_core_cycles(4);
    if (irq !== 1'b0) begin
      fail("irq high after STATUS was cleared");
    end
    reg_write(RegIrqEnable, 32'h0);

    // Next symbol exact
    k = -1;
    for (int j = 0; j < case_symbols; j++) begin
      if (sym_burst[j] != 12'hFFF && sym_number[j] == chip_symbol_number && k < 0) begin
        k = j;
      end
    end
    if (k < 0 || !case_has_bpsk) begin
      k = 0;
      if (case_has_bpsk) begin
        soft_reset(CtrlDpReset, 1'b1);
      end
    end
    play_symbols(k, k);
    wait_bursts_done();
    check_end($sformatf("then symbol %0d exact", k));
  endtask

  // Refused writes in a burst
  task automatic refused_writes_in_burst();
    logic [31:0] value;
    logic [47:0] codeword;
    int index;

    reg_write(RegIrqEnable, 32'h1 << StatusRefused);
    index = int'(case_table[0][7:0]);
    codeword = case_codebook[index];

    // Table, codebook, twiddles, GUARD
    for (int i = 0; i < 4; i++) begin
      spi_items[i] = {16'h0, ~case_table[i]};
    end
    spi_write_items(16'((MemTable << 12) | 1), 4, 16);
    spi_items[0] = ~codeword[31:0];
    spi_items[1] = {16'h0, ~codeword[47:32]};
    spi_write_items(memory_address(MemCodebook, index, 0), 2, 32);
    spi_items[0] = ~case_twiddle[0][31:0];
    spi_write_items(memory_address(MemTwiddle, 0, 0), 1, 32);
    reg_write(RegGuard, 32'((3 << 16) | 64));
    reg_read(RegStatus, value);
    expect_equal("STATUS after refused writes", value & (32'h1 << StatusRefused), 32'h1 << StatusRefused);
    if (irq !== 1'b1) begin
      fail("irq low with STATUS.REFUSED enabled");
    end
    clear_status();
    spi_read_items(memory_address(MemGuardBuffer, 0, 0), 2, 32);
    expect_equal("guard buffer read while running", spi_items[0] | spi_items[1], 32'h0);
    reg_read(RegStatus, value);
    expect_equal("STATUS after a refused read", value & (32'h1 << StatusRefused), 32'h1 << StatusRefused);
    clear_status();
    reg_write(RegIrqEnable, 32'h0);
  endtask

  task automatic check_configuration_unchanged();
    logic [31:0] value;
    write_ctrl(chip_ctrl & ~32'h1);
    wait_idle(200);
    read_back_configuration();
    spi_read_items(16'((MemTable << 12) | 1), 4, 16);
    for (int i = 0; i < 4; i++) begin
      expect_equal($sformatf("table carrier %0d", i + 1), spi_items[i], {16'h0, case_table[i]});
    end
    spi_read_items(memory_address(MemCodebook, int'(case_table[0][7:0]), 0), 2, 32);
    expect_equal("codebook low", spi_items[0], case_codebook[case_table[0][7:0]][31:0]);
    expect_equal("codebook high", spi_items[1] & 32'hFFFF, {16'h0, case_codebook[case_table[0][7:0]][47:32]});
    spi_read_items(memory_address(MemTwiddle, 0, 0), 1, 32);
    expect_equal("twiddle word 0", spi_items[0], case_twiddle[0][31:0]);
    reg_read(RegGuard, value);
    expect_equal("GUARD", value, 32'((case_code << 16) | case_guard));
    write_ctrl(case_ctrl);
  endtask

  // Overflow and MAC reset
  task automatic check_overflow();
    logic [31:0] value;
    check_begin({"overflow and MAC_RESET, ", case_name});
    soft_reset(CtrlDpReset, 1'b0);
    reg_write(RegIrqEnable, 32'h1 << StatusOverflow);
    strobe_place = PlaceEarly;
    play_symbols(0, 1);
    mac_junk(24, 1'b0);

    // The event comes from the lost words, not from the reset that follows
    wait_core_cycles(20);
    if (irq !== 1'b1) begin
      fail("irq low after words were lost, before MAC_RESET");
    end
    reg_write(RegCtrl, chip_ctrl | (32'h1 << CtrlMacReset));
    monitor_truncate(1);
    chip_symbol_number = 1;
    if (irq !== 1'b1) begin
      fail("irq low with STATUS.OVERFLOW enabled");
    end
    reg_read(RegStatus, value);
    expect_equal("STATUS after overflow", value & StatusEvents, 32'h1 << StatusOverflow);
    clear_status();
    reg_write(RegIrqEnable, 32'h0);
    mac_forget_credit();
    play_symbols(1, 1);
    wait_bursts_done();
    check_status(32'h0, 2);
    check_end("");
  endtask

  // MAC_RESET at a dropped symbol's marker. Symbol A is walked long before
  // its strobe, B is queued 300 cycles after it and a strobe alone 20 cycles
  // after B's is dropped. The unpacker takes the dropped symbol's marker
  // right after B's walk, about 2,060 cycles after A's strobe, and each try
  // ends a MAC_RESET write a tenth of a cycle later than the one before. The
  // dropped symbol has no rows, so DROPPED must be the only event.
  localparam int DropResetLoaded = 8;
  localparam int DropResetWords = 6;
  localparam int DropResetWalkLead = 3000;
  localparam int DropResetQueueLead = 300;
  localparam int DropResetDropLead = 20;
  localparam int DropResetFirstTenth = 20520;
  localparam int DropResetTries = 41;
  localparam int DropResetReadCycles = 5000;

  function automatic string tenths(int value);
    return $sformatf("%0d.%0d", value / 10, value % 10);
  endfunction

  // Symbol A as a new burst after a datapath reset, its strobe sampled
  // shift cycles after the walk lead. A burst still running is cut by the
  // reset. Gives the time of the mac_clk edge that sampled the strobe.
  task automatic drop_reset_first(int shift, output longint strobe_ps);
    burst_t expected;

    @(posedge core_clk);
    spi_abort_grace = 40;
    spi_abort_reason = "DP_RESET";
    soft_reset(CtrlDpReset, 1'b0);
    mac_forget_credit();
    clear_status();
    while (mac_buf_free !== 1'b1) begin
      @(posedge core_clk);
    end
    for (int w = 0; w < DropResetWords; w++) begin
      mac_put(1'b1, 16'($urandom), 1'b0, 1'b0);
    end
    mac_wait_until(mac_cycle + DropResetWalkLead + shift);
    mac_put(1'b0, 16'h0, 1'b1, 1'b0);
    strobe_ps = longint'($realtime * 1000.0);
    expected = make_burst(0, 0, 1, "symbol ahead of a MAC_RESET unchecked");
    expected.dont_care = 1'b1;
    expected.latency_reference = 1'b0;
    expected.strobe_cycle = strobe_core_cycle;
    pending_bursts.push_back(expected);
    chip_symbol_number = 1;
  endtask

  // Latency of symbol A alone
  task automatic drop_reset_probe(int shift, output longint latency);
    longint strobe_ps;
    drop_reset_first(shift, strobe_ps);
    while (!monitor_active) begin
      @(posedge core_clk);
    end
    latency = active_start - strobe_core_cycle;
  endtask

  task automatic drop_reset_trial(int shift, int write_tenth, output logic [31:0] status, output longint latency);
    longint strobe_ps;
    longint frame_ps;
    longint wait_ps;

    drop_reset_first(shift, strobe_ps);

    // Symbol B queued, then a strobe alone that is dropped
    for (int w = 0; w < DropResetWords; w++) begin
      mac_put(1'b1, 16'($urandom), 1'b0, 1'b0);
    end
    mac_wait_until(strobe_mac_cycle + DropResetQueueLead - 1);
    mac_put(1'b0, 16'h0, 1'b1, 1'b0);
    mac_wait_until(strobe_mac_cycle + DropResetDropLead - 1);
    mac_put(1'b0, 16'h0, 1'b1, 1'b0);

    // MAC_RESET write whose last bit comes write_tenth tenths of a cycle after A's strobe
    frame_ps = longint'(SpiHalfPs) * (1 + 2 * 55);
    wait_ps = strobe_ps + longint'(write_tenth) * 2 * longint'(core_half_ps) / 10 - frame_ps -
              longint'($realtime * 1000.0);
    if (wait_ps <= 0) begin
      fail("bench fault: the MAC_RESET write cannot start that early");
    end else begin
      #(wait_ps * 1ps);
    end
    reg_write(RegCtrl, chip_ctrl | (32'h1 << CtrlMacReset));
    wait_core_cycles(DropResetReadCycles);
    reg_read(RegStatus, status);
    latency = monitor_active ? active_start - active_burst.strobe_cycle : -1;
  endtask

  task automatic check_drop_at_mac_reset();
    logic [15:0] saved [0:2046];
    logic [31:0] status;
    logic [31:0] dropped_only;
    int reads [logic [31:0]];
    longint probe [2];
    longint latency;
    int shift;
    string others;

    check_begin({"MAC_RESET at a dropped symbol's marker, ", case_name});
    write_ctrl(case_ctrl & ~32'h1);
    wait_idle(200);

    // Stream 0 unloaded and stream 1 notched, with 12 bits on stream 0 of eight spread carriers
    for (int c = 0; c < 2047; c++) begin
      saved[c] = case_table[c];
      case_table[c][15:8] = 8'hF0;
    end
    for (int i = 0; i < DropResetLoaded; i++) begin
      case_table[127 + 256 * i][15:8] = 8'hFC;
    end
    write_table();
    write_ctrl((32'h1 << CtrlRun) | (32'h1 << CtrlPortA) | (32'h1 << CtrlPortB));

    // The marker's cycle follows the feed's phase, so A's strobe is placed
    // where the feed starts A four cycles after it arrives rather than five.
    // On the other phase B's walk ends a cycle later and the window lies past
    // the sweep (2,056.3 to 2,057.2 cycles on release 1.4). Two probes one
    // cycle apart show which placement that is.
    drop_reset_probe(0, probe[0]);
    drop_reset_probe(1, probe[1]);
    shift = (probe[1] < probe[0]) ? 1 : 0;
    if (probe[0] - probe[1] != 1 && probe[1] - probe[0] != 1) begin
      fail($sformatf("bench fault: symbol A alone started %0d and %0d cycles after strobes one cycle apart", probe[0],
                     probe[1]));
    end

    // Tries
    dropped_only = 32'h1 << StatusDropped;
    for (int i = 0; i < DropResetTries; i++) begin
      drop_reset_trial(shift, DropResetFirstTenth + i, status, latency);
      reads[status] = reads.exists(status) ? reads[status] + 1 : 1;
      if (status !== dropped_only) begin
        fail($sformatf("STATUS 0x%02h with the MAC_RESET write ending %s cycles after A's strobe", status,
                       tenths(DropResetFirstTenth + i)));
      end
      if (latency != probe[shift]) begin
        fail($sformatf("bench fault: A started %0d cycles after its strobe, not %0d", latency, probe[shift]));
      end
    end

    // The case's table and CTRL back
    for (int c = 0; c < 2047; c++) begin
      case_table[c] = saved[c];
    end
    spi_abort_grace = 40;
    spi_abort_reason = "DP_RESET";
    soft_reset(CtrlDpReset, 1'b0);
    write_ctrl(case_ctrl);
    clear_status();
    mac_forget_credit();

    others = "";
    foreach (reads[value]) begin
      if (value !== dropped_only) begin
        others = {others, $sformatf(", %0d read 0x%02h", reads[value], value)};
      end
    end
    check_end($sformatf("%0d of %0d tries read STATUS 0x%02h%s, writes ending %s to %s cycles after A's strobe, %s",
                        reads.exists(dropped_only) ? reads[dropped_only] : 0, DropResetTries, dropped_only, others,
                        tenths(DropResetFirstTenth), tenths(DropResetFirstTenth + DropResetTries - 1),
                        $sformatf("A started %0d cycles after it", probe[shift])));
  endtask

  // Stops between the words of a symbol. The symbol must come out exact, so
  // the unpacker has to resume its walk where it stopped. The waits move the
  // stop and the restart against the even and odd cycles.
  task automatic check_stops_within_symbol();
    int stops;
    check_begin({"transmitter stopped and restarted between words, ", case_name});
    soft_reset(CtrlDpReset, 1'b0);
    strobe_hold = 1'b1;
    stops = 0;
    fork
      play_symbols(0, 0);
      begin
        while (mac_valid !== 1'b1) begin
          @(posedge mac_clk);
        end
        for (int i = 0; i < 6; i++) begin
          wait_ns(10 * (i % 2));
          write_ctrl(case_ctrl & ~32'h1);
          wait_ns(10 * (i / 2));
          write_ctrl(case_ctrl);
          stops++;
        end
        strobe_hold = 1'b0;
      end
    join
    wait_bursts_done();
    check_status(32'h0, chip_symbol_number);
    check_end($sformatf("%0d stops", stops));
  endtask

  // Row address of a carrier, as in the specification's carrier rows
  function automatic int carrier_row(int carrier);
    int u;
    int t;
    u = (carrier > 1024) ? 2048 - carrier : carrier;
    if (u == 1024) begin
      return 0;
    end
    t = 0;
    while (((u >> t) & 1) == 0) begin
      t++;
    end
    return (1 << (9 - t)) + (u >> (t + 1));
  endfunction

  function automatic bit carrier_loaded(logic [15:0] entry);
    return (entry[11:8] >= 4'd1 && entry[11:8] <= 4'd12) || (entry[15:12] >= 4'd1 && entry[15:12] <= 4'd12);
  endfunction

  // Both carrier buffers get a pattern in the rows of loaded carriers from
  // first_row on. A row that the unpacker fails to write before the feed
  // reads it then goes out with the pattern rather than with the points of
  // an earlier send of the same symbol.
  task automatic scribble_buffers(int first_row, output int rows);
    bit done [0:1023];
    int row;

    for (int r = 0; r < 1024; r++) begin
      done[r] = 1'b0;
    end
    rows = 0;
    for (int c = 1; c < 2048; c++) begin
      row = carrier_row(c);
      if (!carrier_loaded(case_table[c - 1]) || row < first_row || done[row]) begin
        continue;
      end
      done[row] = 1'b1;
      rows++;
      for (int buffer = 0; buffer < 2; buffer++) begin
        spi_items[0] = 32'h5A5A_0000 | 32'(row);
        spi_items[1] = 32'hA5A5_0000 | 32'(row);
        spi_write_items(memory_address(MemBuffer0 + buffer, row, 0), 2, 32);
      end
    end
  endtask

  // Half a symbol, then RUN cleared. The unfinished symbol must keep the
  // transmitter from being idle, with GUARD refused, until MAC_RESET.
  localparam logic [31:0] StopGuard = 32'h0001_0040;
  localparam int StopWaitCycles = 3000;

  task automatic check_stop_half_symbol();
    logic [31:0] value;
    logic [31:0] guard;
    int words;

    check_begin({"transmitter stopped in a symbol left unfinished, ", case_name});
    guard = 32'((case_code << 16) | case_guard);
    if (StopGuard == guard) begin
      fail("bench fault: the case already has the GUARD value of the check");
    end
    soft_reset(CtrlDpReset, 1'b0);
    mac_forget_credit();
    clear_status();
    words = int'(sym_words[0]) / 2;
    for (int w = 0; w < words; w++) begin
      mac_put(1'b1, case_words[sym_first_word[0] + w], 1'b0, 1'b0);
    end
    wait_core_cycles(100);
    write_ctrl(case_ctrl & ~32'h1);

    // Longer than a walk of the whole table
    wait_core_cycles(StopWaitCycles);
    reg_read(RegStatus, value);
    expect_equal("STATUS with half a symbol in and RUN 0", value, 32'h0);
    reg_write(RegGuard, StopGuard);
    reg_read(RegGuard, value);
    expect_equal("GUARD after a write with half a symbol in", value, guard);
    reg_read(RegStatus, value);
    expect_equal("STATUS after that GUARD write", value, 32'h1 << StatusRefused);
    clear_status();

    // MAC_RESET gives the symbol up
    soft_reset(CtrlMacReset, 1'b0);
    wait_idle(50);
    reg_write(RegGuard, StopGuard);
    reg_read(RegGuard, value);
    expect_equal("GUARD written after MAC_RESET", value, StopGuard);
    reg_write(RegGuard, guard);
    reg_read(RegStatus, value);
    expect_equal("STATUS after MAC_RESET and two GUARD writes", value, 32'h1 << StatusIdle);
    write_ctrl(case_ctrl);
    mac_forget_credit();
    check_end($sformatf("%0d of %0d words, STATUS read %0d cycles after the stop", words, sym_words[0],
                        StopWaitCycles));
  endtask

  // RUN cleared some hundred cycles after a strobe, while the unpacker
  // still walks the symbol's rows, and kept at 0 until the burst has left
  // the pins. The symbol must come out exact, first as a burst of its own and
  // then queued behind another.
  localparam int StopScribbleRow = 600;
  localparam int StopLeadCycles = 20;

  task automatic stop_after_strobe(output longint stop_cycle);
    longint strobe_cycle;
    strobe_cycle = strobe_core_cycle;
    wait_core_cycles(StopLeadCycles);
    write_ctrl(case_ctrl & ~32'h1);
    stop_cycle = core_cycle - strobe_cycle;
  endtask

  task automatic check_stop_after_strobe();
    int rows;
    int base;
    longint started_stop;
    longint queued_stop;

    check_begin({"transmitter stopped after a strobe, ", case_name});
    if (case_symbols < 2 || sym_burst[1] != sym_burst[0] || sym_index_in_burst[1] != 1) begin
      fail("bench fault: the case needs a second symbol in the first burst");
    end
    write_ctrl(case_ctrl & ~32'h1);
    wait_idle(200);
    scribble_buffers(StopScribbleRow, rows);
    if (rows == 0) begin
      fail($sformatf("bench fault: %s loads no carrier from row %0d on", case_name, StopScribbleRow));
    end
    strobe_place = PlaceEarly;
    strobe_with_word = 1'b0;

    // Symbol 0 as a burst of its own
    soft_reset(CtrlDpReset, 1'b0);
    clear_status();
    write_ctrl(case_ctrl);
    mac_forget_credit();
    play_symbols(0, 0);
    stop_after_strobe(started_stop);
    wait_bursts_done();
    check_status(32'h0, 1);

    // Symbol 1 queued behind symbol 0
    soft_reset(CtrlDpReset, 1'b0);
    write_ctrl(case_ctrl);
    mac_forget_credit();
    base = played_symbols;
    fork
      play_symbols(0, 1);
      begin
        wait (played_symbols == base + 2);
        stop_after_strobe(queued_stop);
      end
    join
    wait_bursts_done();
    check_status(32'h0, 2);
    write_ctrl(case_ctrl);
    mac_forget_credit();
    check_end($sformatf("RUN 0 from %0d and %0d cycles after the strobes, %0d rows with a pattern", started_stop,
                        queued_stop, rows));
  endtask

  // Strobes alone with a table without bits: one starts a burst, one is
  // queued 100 cycles later and one is dropped. RUN is cleared right after,
  // while the unpacker walks the first symbol and the queued one's marker
  // waits in the FIFO. Both must be unpacked while RUN is 0, so that once
  // the transmitter is idle a new table and RUN set again raise no event.
  localparam int MarkerQueueCycles = 100;
  localparam int MarkerQuietCycles = 6000;

  task automatic check_stop_markers();
    logic [15:0] saved [0:2046];
    logic [31:0] value;
    burst_t expected;
    int cleared;

    check_begin({"transmitter stopped behind strobes alone, ", case_name});
    write_ctrl(case_ctrl & ~32'h1);
    wait_idle(200);

    // Table without bits
    cleared = 0;
    for (int c = 0; c < 2047; c++) begin
      saved[c] = case_table[c];
      if (carrier_loaded(case_table[c])) begin
        case_table[c][15:8] = 8'h00;
        cleared++;
      end
    end
    write_table();
    soft_reset(CtrlDpReset, 1'b0);
    clear_status();
    write_ctrl(case_ctrl);
    mac_forget_credit();

    // Three strobes, then RUN 0
    mac_put(1'b0, 16'h0, 1'b1, 1'b0);
    expected = make_burst(0, 0, 2, "strobes alone unchecked");
    expected.dont_care = 1'b1;
    expected.latency_reference = 1'b0;
    expected.strobe_cycle = strobe_core_cycle;
    pending_bursts.push_back(expected);
    mac_wait_until(mac_cycle + MarkerQueueCycles);
    mac_put(1'b0, 16'h0, 1'b1, 1'b0);
    mac_wait_until(mac_cycle + 1);
    mac_put(1'b0, 16'h0, 1'b1, 1'b0);
    write_ctrl(case_ctrl & ~32'h1);
    chip_symbol_number = 2;
    wait_idle(300);
    wait_bursts_done();
    reg_read(RegStatus, value);
    expect_equal("STATUS once idle", value, (32'h1 << StatusIdle) | (32'h1 << StatusDropped));
    clear_status();

    // The case's table back, and RUN set with nothing sent
    for (int c = 0; c < 2047; c++) begin
      case_table[c] = saved[c];
    end
    write_table();
    write_ctrl(case_ctrl);
    wait_core_cycles(MarkerQuietCycles);
    reg_read(RegStatus, value);
    expect_equal($sformatf("STATUS events %0d cycles after RUN was set with nothing sent", MarkerQuietCycles),
                 value & StatusEvents, 32'h0);
    clear_status();
    mac_forget_credit();
    check_end($sformatf("%0d carriers without bits", cleared));
  endtask

  // Stops after strobes
  task automatic test_stops_after_strobes();
    check_stop_half_symbol();
    check_stop_after_strobe();
    check_stop_markers();
  endtask

  // Edge watch. The bench sees the datapath reset begin where the transmit
  // enables fall, and irq, registered, rises one cycle after STATUS takes an
  // event.
  bit edge_watch = 1'b0;
  bit edge_watch_tx_en = 1'b0;
  longint irq_rise_cycle = -1;
  longint tx_en_fall_cycle = -1;

  always @(negedge core_clk) begin
    if (edge_watch) begin
      if (irq === 1'b1 && irq_rise_cycle < 0) begin
        irq_rise_cycle = core_cycle;
      end
      if (tx_en_a === 1'b1 || tx_en_b === 1'b1) begin
        edge_watch_tx_en = 1'b1;
      end else if (edge_watch_tx_en && tx_en_fall_cycle < 0) begin
        tx_en_fall_cycle = core_cycle;
      end
    end
  end

  // Stops at a symbol start. A strobe alone is a short symbol, and the words
  // of the case's second symbol follow right behind it, so that this symbol
  // starts as soon as the short one ends and takes a word at once. With
  // STATUS.SHORT enabled, irq shows when the short one ended. CTRL.RUN is
  // cleared by a write whose last bit ends 2 ns after the rising edge of
  // cycle stop_cycle, counted from the strobe's cycle, and set again by the
  // next write (no stop if stop_cycle is negative). The second symbol is
  // queued behind the short one and must come out exactly, with no event.
  task automatic start_stop_trial(longint stop_cycle, output longint irq_cycle, output logic [31:0] events);
    logic [31:0] value;
    longint base;
    longint frame_ps;
    longint period_ps;
    longint lead;
    burst_t expected;

    soft_reset(CtrlDpReset, 1'b0);
    mac_forget_credit();
    clear_status();
    while (mac_buf_free !== 1'b1) begin
      @(posedge core_clk);
    end
    base = core_cycle + 400;
    irq_rise_cycle = -1;
    edge_watch_tx_en = 1'b0;
    edge_watch = 1'b1;
    fork
      begin
        while (core_cycle < base) begin
          @(posedge core_clk);
        end
        mac_put(1'b0, 16'h0, 1'b1, 1'b0);
        expected = make_burst(int'(sym_burst[1]), 0, 2, $sformatf("short symbol and %s 1 after a stop", case_name));
        expected.head_skip = case_slot + case_beta;
        expected.latency_reference = 1'b0;
        expected.strobe_cycle = strobe_core_cycle;
        pending_bursts.push_back(expected);
        for (int w = 0; w < int'(sym_words[1]); w++) begin
          mac_put(1'b1, case_words[sym_first_word[1] + w], 1'b0, 1'b0);
        end
        mac_put(1'b0, 16'h0, 1'b1, 1'b0);
      end
      begin
        if (stop_cycle >= 0) begin
          frame_ps = longint'(SpiHalfPs) * (1 + 2 * 55);
          period_ps = 2 * longint'(core_half_ps);
          lead = frame_ps / period_ps + 1;
          while (core_cycle < base + stop_cycle - lead) begin
            @(posedge core_clk);
          end
          #((lead * period_ps + 2000 - frame_ps) * 1ps);
          reg_write(RegCtrl, chip_ctrl & ~32'h1);
          reg_write(RegCtrl, chip_ctrl);
        end
      end
    join
    clear_status();
    wait_bursts_done();
    reg_read(RegStatus, value);
    events = value & StatusEvents;
    edge_watch = 1'b0;
    irq_cycle = (irq_rise_cycle < 0) ? -1 : irq_rise_cycle - base;
    chip_symbol_number = 2;
  endtask

  // The stop write ends in each of the five cycles before the one in which
  // irq rises for the short symbol. A CTRL write acts a few cycles after its
  // last bit, so CTRL.RUN falls after the short symbol's strobe has been
  // taken and in the first cycles of the next symbol, where it has taken a
  // word and not yet read its second table row.
  task automatic check_stops_at_symbol_start();
    longint irq_cycle;
    longint short_irq;
    logic [31:0] events;

    check_begin({"transmitter stopped at a symbol start, ", case_name});
    if (case_symbols < 2 || sym_burst[1] != sym_burst[0] || sym_index_in_burst[1] != 1 || sym_number[1] != 1) begin
      fail("bench fault: the case needs a second symbol in the first burst");
    end
    reg_write(RegIrqEnable, 32'h1 << StatusShort);
    start_stop_trial(-1, short_irq, events);
    if (short_irq < 5 || events != 32'h0) begin
      fail($sformatf("bench fault: the short symbol raised irq in cycle %0d, STATUS 0x%02h after the next", short_irq,
                     events));
    end else begin
      for (longint stop = short_irq - 5; stop < short_irq; stop++) begin
        start_stop_trial(stop, irq_cycle, events);
        if (events != 32'h0) begin
          fail($sformatf("STATUS 0x%02h after a symbol stopped with a write ending in cycle %0d of its start", events,
                         stop));
        end
      end
    end
    reg_write(RegIrqEnable, 32'h0);
    soft_reset(CtrlDpReset, 1'b0);
    mac_forget_credit();
    check_end($sformatf("irq for the short symbol in cycle %0d after its strobe", short_irq));
  endtask

  // Longest stretch of the walk without bits, and the word count that leaves
  // the unpacker waiting for the bits of the carrier just before it. The walk
  // follows the table's row addresses, the low half of a row before the high.
  task automatic find_quiet_stretch(output int words, output int length);
    int row_carrier [0:1023];
    int order [0:2046];
    int bits [0:2046];
    int total;
    int code;
    int need;
    int zeros;
    int t;
    int row;
    int candidate;
    int previous_total;

    for (int u = 1; u <= 1024; u++) begin
      t = 0;
      while (((u >> t) & 1) == 0) begin
        t++;
      end
      row = (u == 1024) ? 0 : (1 << (9 - t)) + (u >> (t + 1));
      row_carrier[row] = u;
    end
    order[0] = 1024;
    for (int r = 1; r < 1024; r++) begin
      order[2 * r - 1] = row_carrier[r];
      order[2 * r] = 2048 - row_carrier[r];
    end
    for (int position = 0; position < 2047; position++) begin
      bits[position] = 0;
      for (int stream = 0; stream < 2; stream++) begin
        code = int'(case_table[order[position] - 1][8 + 4 * stream +: 4]);
        bits[position] += (code <= 12) ? code : 0;
      end
    end

    // A stretch counts if a whole number of words ends within its carrier's bits
    words = -1;
    length = 0;
    total = 0;
    zeros = 0;
    previous_total = 0;
    for (int position = 0; position < 2047; position++) begin
      if (bits[position] == 0) begin
        zeros++;
        continue;
      end
      if (zeros > length && position - zeros > 0) begin
        need = bits[position - zeros - 1];
        candidate = (previous_total + 15) / 16;
        if (16 * candidate < previous_total + need) begin
          words = candidate;
          length = zeros;
        end
      end
      zeros = 0;
      previous_total = total;
      total += bits[position];
    end
  endtask

  // One fill. The words up to the stretch go first, and the pause lets the
  // unpacker take them all and wait at the carrier before it. The rest
  // follow back to back with the given number of words after the fall. The
  // pause is longer than a walk of all 1,024 rows at one row every second
  // cycle.
  task automatic fifo_fill_trial(int words, int allowance, output int before_fall, output int after_fall,
                                 output logic [31:0] events);
    logic [31:0] value;
    longint first;

    soft_reset(CtrlDpReset, 1'b0);
    mac_forget_credit();
    clear_status();
    pause_word = words;
    pause_cycles = 2100;
    pause_done = 1'b0;
    play_unchecked = (allowance > mac_late_words);
    before_fall = -1;
    after_fall = 0;
    fork
      play_symbols(0, 0);
      begin
        wait (pause_done);
        mac_allowance = allowance;
        first = mac_words_sent;
        while (play_request && !(mac_flag_low && mac_words_after_fall >= allowance)) begin
          @(posedge mac_clk);
        end
        if (mac_flag_low) begin
          after_fall = mac_words_after_fall;
          before_fall = int'(mac_words_sent - first) - after_fall;
        end
        mac_allowance = mac_late_words;
      end
    join
    wait_bursts_done();
    pause_word = -1;
    play_unchecked = 1'b0;
    reg_read(RegStatus, value);
    events = value & StatusEvents;
    clear_status();
  endtask

  // FIFO filled to its bound. While the unpacker walks a long stretch of
  // carriers without bits it takes no words, so the FIFO fills from empty
  // and the flag alone stops the MAC. Every word sent after the fall must be
  // kept and the symbol must come out exactly. A second trial sends one word
  // more, which must be lost, so that the first one shows the FIFO full.
  task automatic check_fifo_bound();
    int words;
    int length;
    int before_fall;
    int after_fall;
    int probe_before;
    int probe_after;
    logic [31:0] events;
    logic [31:0] value;

    check_begin({"FIFO filled to its bound, ", case_name});
    find_quiet_stretch(words, length);
    if (words < 0 || length < 48 || int'(sym_words[0]) < words + 24) begin
      fail($sformatf("bench fault: no stretch of 48 carriers without bits in %s symbol 0", case_name));
    end else begin
      fifo_fill_trial(words, mac_late_words, before_fall, after_fall, events);
      if (after_fall != mac_late_words) begin
        fail($sformatf("the MAC sent %0d words after the fall, not %0d", after_fall, mac_late_words));
      end
      expect_equal("STATUS events after the fill", events, 32'h0);
      reg_read(RegSymbols, value);
      expect_equal("SYMBOLS after the fill", value, 32'h1);

      // One word too many
      fifo_fill_trial(words, mac_late_words + 1, probe_before, probe_after, events);
      if (probe_before != before_fall || probe_after != mac_late_words + 1) begin
        fail($sformatf("the second fill sent %0d words before the fall and %0d after it, the first %0d before it",
                       probe_before, probe_after, before_fall));
      end
      expect_equal("STATUS.OVERFLOW after one word too many", events & (32'h1 << StatusOverflow),
                   32'h1 << StatusOverflow);
    end
    soft_reset(CtrlDpReset, 1'b0);
    mac_forget_credit();
    check_end($sformatf("pause before word %0d, %0d carriers without bits, %0d words before the fall and %0d after it",
                        words, length, before_fall, after_fall));
  endtask

  // FIFO bound alone
  task automatic test_fifo();
    load_case("heavy_notched");
    configure_case();
    check_fifo_bound();
  endtask

  // Loadings, drops and windows
  task automatic test_loading();
    int played_before;
    strobe_place = PlaceRandom;
    run_case("light", "light loading");
    check_short_long();
    check_overflow();
    check_drop_at_mac_reset();
    strobe_place = PlaceRandom;
    strobe_with_word = 1'b1;
    run_case("sparse", "sparse loading");
    strobe_with_word = 1'b0;
    check_stops_within_symbol();
    test_stops_after_strobes();

    load_case("heavy_notched");
    configure_case();
    check_begin("heavy and notched loading, refused writes during the burst");
    played_before = played_symbols;
    fork
      play_symbols(0, case_symbols - 1);
      begin
        while (played_symbols == played_before) begin
          @(posedge core_clk);
        end
        wait_core_cycles(100);
        refused_writes_in_burst();
      end
    join
    wait_bursts_done();
    check_configuration_unchanged();
    check_status(32'h0, chip_symbol_number);
    check_end("");
    check_stops_at_symbol_start();
    check_fifo_bound();

    test_drop();
    test_window();
    test_saturation();
  endtask

  // Windows. Each symbol of the first case is also sent alone, and its overlap with the other symbol goes
  // unchecked, since the vectors hold only their sum.
  task automatic test_window();
    strobe_place = PlaceMiddle;
    run_case("window_g32_b16", "window, G 32, beta 16");
    check_begin("lone symbols, G 32, beta 16");
    soft_reset(CtrlDpReset, 1'b0);
    play_symbols(0, 0);
    play_symbols(1, 1);
    wait_bursts_done();
    check_status(32'h0, 2);
    check_end("");
    strobe_place = PlaceLate;
    run_case("window_g256_b128", "window, G 256, beta 128");
  endtask

  // Pulses of both signs. The negative one reaches -2048 at the ports, the
  // positive one needs the clamp at 2047.
  task automatic test_saturation();
    strobe_place = PlaceEarly;
    run_case("saturation", "saturation, negative pulse");
    run_case("saturation_high", "saturation, positive pulse");
  endtask

  // Dropped strobe
  task automatic test_drop();
    strobe_place = PlaceEarly;
    strobe_with_word = 1'b1;
    load_case("drop");
    configure_case();
    reg_write(RegIrqEnable, 32'h1 << StatusDropped);
    check_begin("dropped strobe");
    play_symbols(0, case_symbols - 1);
    wait_bursts_done();
    if (irq !== 1'b1) begin
      fail("irq low with STATUS.DROPPED enabled");
    end
    if (played_drops == 0) begin
      fail("the case has no symbol to drop");
    end
    check_status(32'h1 << StatusDropped, chip_symbol_number);
    reg_write(RegIrqEnable, 32'h0);
    check_end($sformatf("%0d symbols, %0d dropped", played_symbols, played_drops));
  endtask

  // SPI registers and memories
  task automatic test_spi();
    logic [31:0] value;
    logic [31:0] guard;
    logic [31:0] pattern [4];
    logic [31:0] tries [17];
    bit accepted [17];
    int memories [12];
    int depths [12];

    check_begin("SPI write as the first access after reset");
    reg_write(RegIrqEnable, 32'h1 << StatusRefused);
    reg_read(RegIrqEnable, value);
    expect_equal("IRQ_EN", value, 32'h1 << StatusRefused);
    reg_write(RegIrqEnable, 32'h0);
    check_end("");

    check_begin("register defaults");
    check_register_defaults();
    check_end("");

    // GUARD rules
    check_begin("GUARD writes");
    tries = '{32'h0003_0020, 32'h0000_0000, 32'h0000_0010, 32'h0000_0021, 32'h0000_0420, 32'h0000_07E0,
              32'h0006_0040, 32'h0007_0400, 32'h0004_0040, 32'h0005_00E0, 32'h0002_0020, 32'h0005_0100,
              32'h0005_0400, 32'h0000_0400, 32'h0001_0060, 32'h0003_0040, 32'h0000_0020};
    accepted = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 1, 1, 1};
    reg_write(RegIrqEnable, 32'h1 << StatusRefused);
    guard = 32'd32;
    for (int i = 0; i < 17; i++) begin
      reg_write(RegGuard, tries[i]);
      if (accepted[i]) begin
        guard = tries[i];
      end
      reg_read(RegGuard, value);
      expect_equal($sformatf("GUARD after writing 0x%08h", tries[i]), value, guard);
      reg_read(RegStatus, value);
      expect_equal($sformatf("STATUS.REFUSED after writing GUARD 0x%08h", tries[i]), value & 32'h2,
                   accepted[i] ? 32'h0 : 32'h2);
      if (irq !== !accepted[i]) begin
        fail($sformatf("irq %b after writing GUARD 0x%08h", irq, tries[i]));
      end
      if (!accepted[i]) begin
        reg_write(RegStatus, 32'h0);
        reg_read(RegStatus, value);
        expect_equal("STATUS.REFUSED after writing 0", value & 32'h2, 32'h2);
        reg_write(RegStatus, 32'h2);
        reg_read(RegStatus, value);
        expect_equal("STATUS.REFUSED after writing 1", value & 32'h2, 32'h0);
        wait_core_cycles(4);
        if (irq !== 1'b0) begin
          fail("irq high after STATUS.REFUSED was cleared");
        end
      end
    end
    check_end("10 refused, 7 accepted");

    // Framing
    check_begin("SPI framing");
    reg_write(RegIrqEnable, 32'h0);
    spi_items[0] = 32'h3E;
    spi_frame(8'h02, RegIrqEnable, 1, 32, 55, SpiHalfPs);
    spi_frame(8'h05, RegIrqEnable, 1, 32, -1, SpiHalfPs);
    spi_frame(8'h82, RegIrqEnable, 1, 32, -1, SpiHalfPs);
    reg_read(RegIrqEnable, value);
    expect_equal("IRQ_EN after a short write and two other commands", value, 32'h0);

    // Chip select rising early
    spi_items[0] = 32'h3E;
    spi_frame(8'h02, RegIrqEnable, 1, 32, -1, 1000);
    reg_read(RegIrqEnable, value);
    expect_equal("IRQ_EN after a write ended at once", value, 32'h3E);
    reg_write(RegIrqEnable, 32'h0);

    // Multi-item write cut short
    for (int i = 0; i < 4; i++) begin
      pattern[i] = $urandom;
    end
    spi_items[0] = pattern[0];
    spi_items[1] = pattern[1];
    spi_write_items(memory_address(MemGuardBuffer, 7, 0), 2, 32);
    spi_items[0] = pattern[2];
    spi_items[1] = pattern[3];
    spi_frame(8'h02, memory_address(MemGuardBuffer, 7, 0), 2, 32, 24 + 32 + 20, SpiHalfPs);
    spi_read_items(memory_address(MemGuardBuffer, 7, 0), 2, 32);
    expect_equal("guard buffer item 0 after a cut transfer", spi_items[0], pattern[2]);
    expect_equal("guard buffer item 1 after a cut transfer", spi_items[1], pattern[1]);
    check_end("");

    // Ignored accesses
    check_begin("ignored accesses");
    reg_write(RegId, 32'h0);
    reg_write(RegSymbols, 32'h55);
    spi_items[0] = 32'h1234;
    spi_write_items(16'(MemTable << 12), 1, 16);
    reg_read(RegId, value);
    expect_equal("ID after a write", value, ChipId);
    reg_read(RegSymbols, value);
    expect_equal("SYMBOLS after a write", value, 32'h0);
    reg_read(8'h3F, value);
    expect_equal("unmapped register", value, 32'h0);
    spi_read_items(16'(13 << 12), 1, 32);
    expect_equal("region 13", spi_items[0], 32'h0);
    spi_read_items(16'(MemTable << 12), 1, 16);
    expect_equal("carrier 0", spi_items[0], 32'h0);
    reg_read(RegStatus, value);
    expect_equal("STATUS after ignored accesses", value, 32'h1 << StatusIdle);
    check_end("");

    // Memories while idle
    check_begin("memory access while idle");
    memories = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12};
    depths = '{0, 256, 1024, 1024, 1024, 512, 256, 256, 64, 32, 256, 512};
    for (int m = 0; m < 12; m++) begin
      for (int i = 0; i < 4; i++) begin
        pattern[i] = $urandom;
      end
      if (memories[m] == MemTable) begin
        spi_items[0] = pattern[0] & 32'hFFFF;
        spi_items[1] = pattern[1] & 32'hFFFF;
        spi_write_items(16'((MemTable << 12) | 2046), 2, 16);
        spi_read_items(16'((MemTable << 12) | 2046), 2, 16);
        expect_equal("table carrier 2046", spi_items[0], pattern[0] & 32'hFFFF);
        expect_equal("table carrier 2047", spi_items[1], pattern[1] & 32'hFFFF);
      end else if (memories[m] == 8) begin
        spi_items[0] = pattern[0];
        spi_write_items(memory_address(8, depths[m] - 1, 0), 1, 32);
        spi_items[0] = pattern[1];
        spi_write_items(memory_address(8, 1, 0), 1, 32);
        spi_read_items(memory_address(8, depths[m] - 1, 0), 1, 32);
        expect_equal("memory 8 top word", spi_items[0], pattern[0]);
        spi_read_items(memory_address(8, 1, 0), 1, 32);
        expect_equal("memory 8 word 1", spi_items[0], pattern[1]);
      end else begin
        for (int i = 0; i < 4; i++) begin
          spi_items[i] = pattern[i];
        end
        spi_write_items(memory_address(memories[m], depths[m] - 2, 0), 4, 32);
        spi_read_items(memory_address(memories[m], depths[m] - 2, 0), 4, 32);
        for (int i = 0; i < 4; i++) begin
          if (memories[m] == MemCodebook || memories[m] == MemTwiddle) begin
            if (i % 2 == 1) begin
              expect_equal($sformatf("memory %0d item %0d", memories[m], i), spi_items[i] & 32'hFFFF,
                           pattern[i] & 32'hFFFF);
            end else begin
              expect_equal($sformatf("memory %0d item %0d", memories[m], i), spi_items[i], pattern[i]);
            end
          end else begin
            expect_equal($sformatf("memory %0d item %0d", memories[m], i), spi_items[i], pattern[i]);
          end
        end
      end
    end
    check_end("12 memories");

    // Access while running
    check_begin("access while running");
    spi_read_items(memory_address(MemGuardBuffer, 7, 0), 1, 32);
    pattern[0] = spi_items[0];
    spi_read_items(16'((MemTable << 12) | 2047), 1, 16);
    pattern[1] = spi_items[0];
    clear_status();
    write_ctrl(32'h7);
    wait_core_cycles(20);
    if (mac_buf_free !== 1'b1) begin
      fail("mac_buf_free low while running with both buffers free");
    end
    reg_read(RegStatus, value);
    expect_equal("STATUS while running", value, 32'h0);
    spi_read_items(memory_address(MemGuardBuffer, 7, 0), 1, 32);
    expect_equal("guard buffer read while running", spi_items[0], 32'h0);
    spi_items[0] = ~pattern[0];
    spi_write_items(memory_address(MemGuardBuffer, 7, 0), 1, 32);
    spi_items[0] = ~pattern[1] & 32'hFFFF;
    spi_write_items(16'((MemTable << 12) | 2047), 1, 16);
    reg_write(RegGuard, 32'h0000_0040);
    reg_read(RegStatus, value);
    expect_equal("STATUS after refused accesses", value, 32'h2);
    write_ctrl(32'h0);
    wait_idle(50);
    wait_core_cycles(20);
    if (mac_buf_free !== 1'b0) begin
      fail("mac_buf_free high while stopped");
    end
    spi_read_items(memory_address(MemGuardBuffer, 7, 0), 1, 32);
    expect_equal("guard buffer after a refused write", spi_items[0], pattern[0]);
    spi_read_items(16'((MemTable << 12) | 2047), 1, 16);
    expect_equal("table after a refused write", spi_items[0], pattern[1]);
    reg_read(RegGuard, value);
    expect_equal("GUARD after a refused write", value, guard);
    clear_status();
    check_end("");

    // Self-timed soft resets
    check_begin("soft resets self-timed");
    for (int bit_number = CtrlDpReset; bit_number <= CtrlMacReset; bit_number++) begin
      write_ctrl(32'h7);
      wait_core_cycles(20);
      mac_clock_stopped = 1'b1;
      wait_ns(50);
      reg_write(RegCtrl, chip_ctrl | (32'h1 << bit_number));
      reg_read(RegCtrl, value);
      expect_equal($sformatf("CTRL with mac_clk stopped, reset bit %0d", bit_number), value,
                   chip_ctrl | (32'h1 << bit_number));
      mac_clock_stopped = 1'b0;
      wait_ns(300);
      reg_read(RegCtrl, value);
      expect_equal($sformatf("CTRL with mac_clk running, reset bit %0d", bit_number), value, chip_ctrl);
      wait_core_cycles(20);
      if (mac_buf_free !== 1'b1) begin
        fail("mac_buf_free low after a soft reset while running");
      end
    end
    write_ctrl(32'h0);
    reg_read(RegSymbols, value);
    expect_equal("SYMBOLS", value, 32'h0);
    check_end("");

    // Each write of a reset bit while its reset waits starts another handshake
    check_begin("soft resets written again while they run");
    write_ctrl(32'h7);
    wait_core_cycles(20);
    mac_clock_stopped = 1'b1;
    wait_ns(50);
    reg_write(RegCtrl, chip_ctrl | (32'h1 << CtrlMacReset));
    reg_write(RegCtrl, chip_ctrl | (32'h1 << CtrlDpReset));
    reg_write(RegCtrl, chip_ctrl | (32'h1 << CtrlMacReset));
    reg_read(RegCtrl, value);
    expect_equal("CTRL with mac_clk stopped after three reset writes", value, chip_ctrl | (32'h3 << CtrlDpReset));
    mac_clock_stopped = 1'b0;
    wait_ns(600);
    reg_read(RegCtrl, value);
    expect_equal("CTRL with mac_clk running after three reset writes", value, chip_ctrl);
    wait_core_cycles(20);
    if (mac_buf_free !== 1'b1) begin
      fail("mac_buf_free low after the repeated soft resets");
    end
    write_ctrl(32'h0);
    check_end("");

    check_scan_mode_reset();
    check_reset_release();
  endtask

  // Chip reset released at phases across a core_clk period, in percent after a rising edge
  task automatic check_reset_release();
    int phases [6] = '{8, 30, 45, 55, 70, 92};
    int first_count;
    check_begin("chip reset released at six phases of core_clk");
    first_count = releases_checked;
    foreach (phases[i]) begin
      @(posedge core_clk);
      rst_n = 1'b0;
      #(ResetLowPs * 1ps);
      @(posedge core_clk);
      #(core_half_ps * 2 * phases[i] / 100 * 1ps);
      rst_n = 1'b1;
      wait_core_cycles(6);
    end
    chip_ctrl = '0;
    port_a_enabled = 1'b0;
    port_b_enabled = 1'b0;
    chip_symbol_number = 0;
    if (releases_checked - first_count != 6) begin
      fail($sformatf("%0d of 6 releases checked", releases_checked - first_count));
    end
    check_register_defaults();
    check_end($sformatf("%0d releases checked in the run", releases_checked));
  endtask

  // Read in scan mode. The SPI logic runs on core_clk and spi_cs_n resets
  // nothing, so the transfer is framed by rst_n alone and must start at the
  // first rising edge after it. Called at the falling edge where rst_n rose.
  task automatic scan_mode_read(logic [15:0] address, int count);
    logic [31:0] header;
    header = {8'h03, address, 8'h00};
    spi_cs_n = 1'b0;
    for (int i = 0; i < 32 + 32 * count; i++) begin
      if (i >= 32) begin
        spi_items[(i - 32) / 32][31 - (i - 32) % 32] = spi_miso;
      end else if (spi_miso !== 1'b0) begin
        fail($sformatf("spi_miso %b in scan mode, bit %0d of the header", spi_miso, i));
      end
      spi_mosi = (i < 32) ? header[31 - i] : 1'b0;
      @(negedge core_clk);
    end
    spi_cs_n = 1'b1;
  endtask

  // Scan mode takes every reset straight from rst_n. The outputs must stay
  // quiet and known through such a reset, and a normal reset must follow.
  task automatic check_scan_mode_reset();
    check_begin("reset in scan mode");
    afe_clock_check_on = 1'b0;
    wait_core_cycles(2);
    scan_mode = 1'b1;
    wait_core_cycles(2);
    rst_n = 1'b0;
    wait_ns(1);
    if (irq !== 1'b0 || tx_en_a !== 1'b0 || tx_en_b !== 1'b0 || mac_buf_free !== 1'b0 || afe_a_data !== 12'd0 ||
        afe_b_data !== 12'd0) begin
      fail($sformatf("in scan mode with rst_n low: irq %b tx_en %b%b mac_buf_free %b afe %h %h", irq, tx_en_a, tx_en_b,
                     mac_buf_free, afe_a_data, afe_b_data));
    end
    wait_ns(ResetLowPs / 1000);
    @(negedge core_clk);
    rst_n = 1'b1;

    // ID, CTRL and GUARD in one transfer on core_clk
    scan_mode_read(16'(RegId), 3);
    expect_equal("ID read in scan mode", spi_items[0], ChipId);
    expect_equal("CTRL read in scan mode", spi_items[1], 32'h0);
    expect_equal("GUARD read in scan mode", spi_items[2], 32'd32);
    if (irq !== 1'b0 || tx_en_a !== 1'b0 || tx_en_b !== 1'b0 || mac_buf_free !== 1'b0 || afe_a_data !== 12'd0 ||
        afe_b_data !== 12'd0) begin
      fail($sformatf("in scan mode after rst_n: irq %b tx_en %b%b mac_buf_free %b afe %h %h", irq, tx_en_a, tx_en_b,
                     mac_buf_free, afe_a_data, afe_b_data));
    end
    scan_mode = 1'b0;
    wait_core_cycles(2);
    pulse_rst_n();
    afe_clock_check_on = 1'b1;
    check_register_defaults();
    check_end("");
  endtask

  // Traffic during a reset
  task automatic mac_junk(int words, bit strobe);
    for (int i = 0; i < words; i++) begin
      mac_put(1'b1, 16'($urandom), 1'b0, 1'b1);
    end
    if (strobe) begin
      mac_put(1'b0, 16'h0, 1'b1, 1'b1);
    end
  endtask

  // Restart after rst_n
  task automatic restart_after_pin_reset();
    logic [31:0] value;
    reg_write(RegGuard, 32'((case_code << 16) | case_guard));
    reg_read(RegGuard, value);
    expect_equal("GUARD written first after rst_n", value, 32'((case_code << 16) | case_guard));
    reg_read(RegSymbols, value);
    expect_equal("SYMBOLS after rst_n", value, 32'h0);
    reg_read(RegStatus, value);
    expect_equal("STATUS after rst_n", value, 32'h1 << StatusIdle);
    write_ctrl(case_ctrl);
  endtask

  // First write after soft reset
  task automatic write_after_soft_reset();
    logic [31:0] value;
    logic [31:0] enables;
    enables = 32'($urandom) & StatusEvents & ~(32'h1 << StatusRefused);
    reg_write(RegIrqEnable, enables);
    reg_read(RegIrqEnable, value);
    expect_equal("IRQ_EN written first after a soft reset", value, enables);
    reg_write(RegIrqEnable, 32'h0);
  endtask

  task automatic wait_played(int count);
    while (played_symbols < count && !traffic_stop) begin
      @(posedge core_clk);
    end
  endtask

  // Mid-traffic burst length
  localparam int TrafficSymbols = 3;

  // Resets in mid-traffic
  task automatic test_reset_traffic();
    logic [31:0] value;
    int base;

    // rst_n during the third symbol
    check_begin("rst_n in mid-traffic");
    base = played_symbols;
    fork
      play_repeated(0, TrafficSymbols);
      begin
        wait_played(base + 2);
        wait_core_cycles(700);
        traffic_stop = 1'b1;
        rst_n = 1'b0;
        monitor_abort(2, 0, "rst_n");
        wait_ns(1);
        if (mac_buf_free !== 1'b0) begin
          fail("mac_buf_free high while rst_n is low");
        end
        fork
          mac_junk(2, 1'b1);
          #(ResetLowPs * 1ps);
        join
        rst_n = 1'b1;
        chip_ctrl = '0;
        port_a_enabled = 1'b0;
        port_b_enabled = 1'b0;
        chip_symbol_number = 0;
        restart_after_pin_reset();
      end
    join
    traffic_stop = 1'b0;
    mac_forget_credit();
    play_repeated(0, 2);
    wait_bursts_done();
    check_status(32'h0, 2);
    check_end("");

    // DP_RESET at the same point
    check_begin("DP_RESET in mid-traffic");
    base = played_symbols;
    fork
      play_repeated(0, TrafficSymbols);
      begin
        wait_played(base + 2);
        wait_core_cycles(1500);
        spi_abort_grace = 40;
        spi_abort_reason = "DP_RESET";
        reg_write(RegCtrl, chip_ctrl | (32'h1 << CtrlDpReset));
        traffic_stop = 1'b1;
        chip_symbol_number = 0;
        write_after_soft_reset();
        reg_read(RegCtrl, value);
        expect_equal("CTRL after DP_RESET", value, chip_ctrl);
      end
    join
    traffic_stop = 1'b0;
    mac_forget_credit();
    play_repeated(0, 2);
    wait_bursts_done();
    check_status(32'h0, 2);
    check_end("");

    // MAC_RESET in the second slot
    check_begin("MAC_RESET in mid-traffic");
    soft_reset(CtrlDpReset, 1'b0);
    base = played_symbols;
    fork
      play_repeated(0, TrafficSymbols);
      begin
        wait_played(base + 2);
        mac_wait_until(burst_strobe_mac + case_slot + case_slot / 3);
        if (played_symbols != base + 2) begin
          fail("bench fault: the third strobe came before the MAC_RESET");
        end
        traffic_stop = 1'b1;
        reg_write(RegCtrl, chip_ctrl | (32'h1 << CtrlMacReset));
        monitor_truncate(2);
        chip_symbol_number = 2;
        write_after_soft_reset();
      end
    join
    traffic_stop = 1'b0;
    mac_forget_credit();
    play_repeated(0, 2);
    wait_bursts_done();
    check_status(32'h0, 4);
    check_end("");

    // Both soft resets together
    check_begin("DP_RESET and MAC_RESET together in mid-traffic");
    soft_reset(CtrlDpReset, 1'b0);
    base = played_symbols;
    fork
      play_repeated(0, TrafficSymbols);
      begin
        wait_played(base + 2);
        wait_core_cycles(2300);
        spi_abort_grace = 40;
        spi_abort_reason = "DP_RESET and MAC_RESET";
        reg_write(RegCtrl, chip_ctrl | (32'h3 << CtrlDpReset));
        traffic_stop = 1'b1;
        chip_symbol_number = 0;
        write_after_soft_reset();
      end
    join
    traffic_stop = 1'b0;
    mac_forget_credit();
    play_repeated(0, 2);
    wait_bursts_done();
    check_status(32'h0, 2);
    check_end("");

    // rst_n during soft resets
    check_begin("rst_n during DP_RESET and MAC_RESET");
    base = played_symbols;
    fork
      play_repeated(0, TrafficSymbols);
      begin
        wait_played(base + 2);
        wait_core_cycles(500);
        spi_abort_grace = 40;
        spi_abort_reason = "soft resets and rst_n";
        reg_write(RegCtrl, chip_ctrl | (32'h3 << CtrlDpReset));
        traffic_stop = 1'b1;
        pulse_rst_n();
        restart_after_pin_reset();
      end
    join
    traffic_stop = 1'b0;
    mac_forget_credit();
    play_repeated(0, 2);
    wait_bursts_done();
    check_status(32'h0, 2);
    check_end("");
  endtask

  // Sweep step
  task automatic sweep_step(string kind, int offset_ps);
    logic [31:0] value;
    longint spi_end_ps;
    longint delay_ps;
    int reset_bits;
    burst_t expected;

    strobe_with_word = offset_ps[0];
    reset_bits = (kind == "DP_RESET") ? 1 : (kind == "MAC_RESET") ? 2 : 3;
    if (kind == "rst_n") begin
      // rst_n after the strobe
      for (int w = 0; w < 5; w++) begin
        mac_put(1'b1, case_words[w], 1'b0, 1'b0);
      end
      mac_put(1'b0, 16'h0, 1'b1, 1'b0);
      #(offset_ps * 1ps);
      rst_n = 1'b0;
      monitor_abort(2, 0, "rst_n");
      fork
        mac_junk(offset_ps[1] ? 2 : 0, 1'b1);
        #(ResetLowPs * 1ps);
      join
      rst_n = 1'b1;
      chip_ctrl = '0;
      port_a_enabled = 1'b0;
      port_b_enabled = 1'b0;
      chip_symbol_number = 0;
      mac_forget_credit();
      restart_after_pin_reset();
    end else begin
      // Strobe near the reset write
      spi_end_ps = longint'($realtime * 1000.0) + 200000 + SpiHalfPs + 55 * 2 * SpiHalfPs;
      fork
        begin
          wait_ns(200);
          if (kind != "MAC_RESET") begin
            spi_abort_grace = 40;
            spi_abort_reason = kind;
          end
          reg_write(RegCtrl, chip_ctrl | (32'(reset_bits) << CtrlDpReset));
        end
        begin
          for (int w = 0; w < 5; w++) begin
            mac_put(1'b1, case_words[w], 1'b0, 1'b0);
          end
          delay_ps = spi_end_ps + offset_ps - longint'($realtime * 1000.0) - 15000;
          if (delay_ps > 0) begin
            #(delay_ps * 1ps);
          end
          @(negedge mac_clk);
          mac_put(1'b0, 16'h0, 1'b1, 1'b1);
        end
      join
      mac_forget_credit();
      if (kind == "MAC_RESET") begin
        expected = make_burst(0, 0, 1, "symbol cut by MAC_RESET");
        expected.optional = 1'b1;
        expected.dont_care = 1'b1;
        expected.latency_reference = 1'b0;
        expected.strobe_cycle = strobe_core_cycle;
        pending_bursts.push_back(expected);
      end else begin
        chip_symbol_number = 0;
      end
      write_after_soft_reset();
    end

    // Exact transfer right after
    play_symbols(0, 0);
    wait_bursts_done();
    reg_read(RegSymbols, value);
    chip_symbol_number = int'(value);
    reg_read(RegStatus, value);

    // The sacrificed five-word symbol may have ended, short, before the reset.
    if (kind != "rst_n") begin
      value &= ~(32'h1 << StatusShort);
    end
    expect_equal($sformatf("STATUS events after %s sweep step", kind), value & StatusEvents, 32'h0);
    clear_status();
  endtask

  // Reset sweeps
  task automatic test_reset_sweep();
    int phase;
    string name;
    int steps;
    for (int kind = 0; kind < 4; kind++) begin
      name = (kind == 0) ? "rst_n" : (kind == 1) ? "DP_RESET" : (kind == 2) ? "MAC_RESET" : "DP_RESET and MAC_RESET";
      steps = (kind == 3) ? 2 : 5;
      check_begin({name, " swept over a word and strobe crossing"});
      for (int step = 0; step < steps; step++) begin
        phase = int'($urandom % 10000);
        if (kind == 0) begin
          sweep_step(name, step * 10000 + phase);
        end else begin
          sweep_step(name, (step * (kind == 3 ? 4 : 1) - 2) * 10000 + phase);
        end
      end
      check_end($sformatf("%0d steps", steps));
    end
  endtask

  // One trial. A lone symbol goes out twice as one burst, and from its first
  // sample the words of a long symbol follow, one word too many and no
  // strobe, so that the unpacker ends its walk within the burst. The
  // last bit of a DP_RESET write is placed 2 ns after the rising edge of cycle
  // spi_cycle, counted from the first sample. Gives the cycles, counted the
  // same way, in which the reset began and irq rose (-1 if it did not).
  task automatic long_reset_trial(longint spi_cycle, output longint reset_cycle, output longint irq_cycle,
                                  output logic [31:0] events);
    logic [31:0] value;
    longint start;
    longint frame_ps;
    longint period_ps;
    longint lead;

    soft_reset(CtrlDpReset, 1'b0);
    mac_forget_credit();
    clear_status();
    strobe_with_word = 1'b0;
    play_repeated(0, 2);
    while (!monitor_active) begin
      @(posedge core_clk);
    end
    start = active_start;
    irq_rise_cycle = -1;
    tx_en_fall_cycle = -1;
    edge_watch_tx_en = 1'b0;
    edge_watch = 1'b1;
    fork
      begin
        while (core_cycle < start + 20) begin
          @(posedge core_clk);
        end
        for (int w = 0; w < int'(sym_words[0]) && !traffic_stop; w++) begin
          mac_put(1'b1, case_words[sym_first_word[0] + w], 1'b0, 1'b0);
        end
        mac_put(1'b1, case_words[sym_first_word[0]], 1'b0, 1'b0);
      end
      begin
        frame_ps = longint'(SpiHalfPs) * (1 + 2 * 55);
        period_ps = 2 * longint'(core_half_ps);
        lead = frame_ps / period_ps + 1;
        if (core_cycle >= start + spi_cycle - lead) begin
          fail("bench fault: the DP_RESET write cannot be placed that early");
        end
        while (core_cycle < start + spi_cycle - lead) begin
          @(posedge core_clk);
        end
        #((lead * period_ps + 2000 - frame_ps) * 1ps);
        spi_abort_grace = 40;
        spi_abort_reason = "DP_RESET";
        reg_write(RegCtrl, chip_ctrl | (32'h1 << CtrlDpReset));
        traffic_stop = 1'b1;
      end
    join
    traffic_stop = 1'b0;
    chip_symbol_number = 0;
    for (int i = 0; i < 50; i++) begin
      reg_read(RegCtrl, value);
      if (value[CtrlDpReset] == 1'b0) begin
        break;
      end
    end
    reg_read(RegStatus, value);
    events = value & StatusEvents;
    edge_watch = 1'b0;
    clear_status();
    mac_forget_credit();
    reset_cycle = (tx_en_fall_cycle < 0) ? -1 : tx_en_fall_cycle - start;
    irq_cycle = (irq_rise_cycle < 0) ? -1 : irq_rise_cycle - start;
    $display("NOTE DP_RESET written in cycle %0d of the burst began in cycle %0d, irq rose in cycle %0d, STATUS 0x%02h",
             spi_cycle, reset_cycle, irq_cycle, events);
  endtask

  // An event may reach STATUS at the latest on the edge after which its
  // unit's reset begins. The first trial finds that edge, with the reset long
  // after the event, and the next two repeat the same history with the reset
  // beginning one cycle before it and on it.
  localparam longint LongFirstSpiCycle = 5000;

  task automatic check_long_against_reset();
    longint reset_cycle;
    longint irq_cycle;
    logic [31:0] events;
    longint latency;
    longint status_cycle;
    longint target;

    check_begin("LONG against a DP_RESET beginning around it");
    reg_write(RegIrqEnable, 32'h1 << StatusLong);
    long_reset_trial(LongFirstSpiCycle, reset_cycle, irq_cycle, events);
    latency = reset_cycle - LongFirstSpiCycle;
    status_cycle = irq_cycle - 1;
    if (events != (32'h1 << StatusLong) || irq_cycle < 0 || status_cycle >= reset_cycle - 2 || reset_cycle < 0) begin
      fail($sformatf("bench fault: no LONG well before the reset (STATUS 0x%02h, irq in cycle %0d, reset in cycle %0d)",
                     events, irq_cycle, reset_cycle));
    end else begin
      for (int step = -1; step <= 0; step++) begin
        target = status_cycle + step;
        long_reset_trial(target - latency, reset_cycle, irq_cycle, events);
        if (reset_cycle != target) begin
          fail($sformatf("bench fault: DP_RESET began in cycle %0d, aimed at %0d", reset_cycle, target));
        end
        if (events[StatusLong] && (irq_cycle < 0 || irq_cycle - 1 > reset_cycle)) begin
          fail($sformatf("LONG reached STATUS in cycle %0d, after DP_RESET began in cycle %0d", irq_cycle - 1,
                         reset_cycle));
        end
        if (reset_cycle >= status_cycle && (!events[StatusLong] || irq_cycle != status_cycle + 1)) begin
          fail($sformatf("DP_RESET from cycle %0d lost LONG, which reached STATUS in cycle %0d", reset_cycle,
                         status_cycle));
        end
        if ((events & ~(32'h1 << StatusLong)) != 0) begin
          fail($sformatf("STATUS 0x%02h after the long symbol and DP_RESET", events));
        end
      end
    end
    reg_write(RegIrqEnable, 32'h0);
    check_end($sformatf("LONG reaches STATUS in cycle %0d of the burst, DP_RESET takes %0d cycles", status_cycle,
                        latency));
  endtask

  // DP_RESET at the AFE pins. A lone symbol goes out and a DP_RESET write
  // ends 2 ns after the rising edge of the cycle offset cycles after the
  // latest first sample. The data must reach 0 on a falling edge, which the
  // edge watch checks.
  task automatic reset_edge_trial(int offset, output int position, output bit data_set);
    logic [31:0] value;
    longint target;
    longint frame_ps;
    longint period_ps;
    longint lead;

    soft_reset(CtrlDpReset, 1'b0);
    mac_forget_credit();
    clear_status();
    strobe_with_word = 1'b0;
    play_symbols(0, 0);
    frame_ps = longint'(SpiHalfPs) * (1 + 2 * 55);
    period_ps = 2 * longint'(core_half_ps);
    lead = frame_ps / period_ps + 1;
    target = strobe_core_cycle + LatencyLimit + offset;
    while (core_cycle < target - lead) begin
      @(posedge core_clk);
    end
    #((lead * period_ps + 2000 - frame_ps) * 1ps);
    spi_abort_grace = 40;
    spi_abort_reason = "DP_RESET";
    reg_write(RegCtrl, chip_ctrl | (32'h1 << CtrlDpReset));
    chip_symbol_number = 0;
    position = cut_position;
    data_set = cut_data_set;
    for (int i = 0; i < 50; i++) begin
      reg_read(RegCtrl, value);
      if (value[CtrlDpReset] == 1'b0) begin
        break;
      end
    end
    clear_status();
    mac_forget_credit();
  endtask

  localparam int EdgeOffsets [2] = '{10, 2900};

  task automatic check_reset_at_afe_pins();
    int first;
    int changes;
    int position;
    bit data_set;
    string positions;

    check_begin("DP_RESET in a symbol, AFE data change on falling edges");
    first = data_edge_errors;
    changes = data_changes;
    data_edge_check_first = "";
    positions = "";
    foreach (EdgeOffsets[i]) begin
      reset_edge_trial(EdgeOffsets[i], position, data_set);
      if (position < 1 || position > 3000 || !data_set) begin
        fail($sformatf("bench fault: DP_RESET came in cycle %0d of the symbol, with data %s", position,
                       data_set ? "set" : "already 0"));
      end
      positions = {positions, (i == 0) ? "" : " and ", $sformatf("%0d", position)};
    end
    if (data_edge_errors != first) begin
      fail($sformatf("%0d changes of AFE data while core_clk was high, the first %s", data_edge_errors - first,
                     data_edge_check_first));
    end
    check_end($sformatf("DP_RESET in cycles %s of the symbol, %0d data changes watched", positions,
                        data_changes - changes));
  endtask

  // Memory access while a DP_RESET waits for mac_clk. Each access must be
  // refused or land. A refused one sets REFUSED with IDLE 0, a refused read
  // gives 0 and a refused write changes nothing. An access that lands reads
  // or changes the word as at any idle time. An access that does neither is
  // lost.
  localparam int WaitWord = 5;

  function automatic logic [15:0] wait_address(int memory);
    if (memory == MemTable) begin
      return 16'((MemTable << 12) | WaitWord);
    end
    return memory_address(memory, WaitWord, 0);
  endfunction

  task automatic wait_access(int memory, logic [31:0] value, bit write);
    spi_items[0] = value;
    spi_frame(write ? 8'h02 : 8'h03, wait_address(memory), 1, (memory == MemTable) ? 16 : 32, -1, SpiHalfPs);
  endtask

  task automatic check_access_during_reset_wait();
    logic [31:0] mask;
    logic [31:0] start_word [1:12];
    logic [31:0] wait_word [1:12];
    logic [31:0] end_word [1:12];
    bit write_refused [1:12];
    bit read_refused [1:12];
    bit idle_seen [1:12];
    logic [31:0] value;
    int refused;
    int landed;

    check_begin("memory access while DP_RESET waits for mac_clk");
    write_ctrl(chip_ctrl & ~32'h1);
    wait_idle(200);

    // Known words. The table, codebook and twiddles keep the case's values.
    for (int m = 1; m <= 12; m++) begin
      mask = (m == MemTable) ? 32'hFFFF : 32'hFFFF_FFFF;
      if (m == MemTable) begin
        start_word[m] = {16'h0, chip_table[WaitWord - 1]};
      end else if (m == MemCodebook) begin
        start_word[m] = chip_codebook[WaitWord][31:0];
      end else if (m == MemTwiddle) begin
        start_word[m] = chip_twiddle[WaitWord][31:0];
      end else begin
        start_word[m] = $urandom;
        wait_access(m, start_word[m], 1'b1);
      end
    end
    clear_status();

    // Reset held by the stopped mac_clk
    mac_clock_stopped = 1'b1;
    wait_ns(50);
    reg_write(RegCtrl, chip_ctrl | (32'h1 << CtrlDpReset));
    wait_core_cycles(50);
    reg_read(RegCtrl, value);
    if (value[CtrlDpReset] !== 1'b1) begin
      fail("bench fault: DP_RESET ended without mac_clk");
    end
    for (int m = 1; m <= 12; m++) begin
      mask = (m == MemTable) ? 32'hFFFF : 32'hFFFF_FFFF;
      wait_access(m, ~start_word[m] & mask, 1'b1);
      reg_read(RegStatus, value);
      write_refused[m] = value[StatusRefused];
      idle_seen[m] = value[StatusIdle];
      clear_status();
      wait_access(m, 32'h0, 1'b0);
      wait_word[m] = spi_items[0];
      reg_read(RegStatus, value);
      read_refused[m] = value[StatusRefused];
      idle_seen[m] |= value[StatusIdle];
      clear_status();
    end
    mac_clock_stopped = 1'b0;
    for (int i = 0; i < 50; i++) begin
      reg_read(RegCtrl, value);
      if (value[CtrlDpReset] == 1'b0) begin
        break;
      end
    end
    chip_symbol_number = 0;
    if (value[CtrlDpReset] !== 1'b0) begin
      fail("DP_RESET did not end once mac_clk ran");
    end

    // Outcome of each access
    refused = 0;
    landed = 0;
    for (int m = 1; m <= 12; m++) begin
      mask = (m == MemTable) ? 32'hFFFF : 32'hFFFF_FFFF;
      wait_access(m, 32'h0, 1'b0);
      end_word[m] = spi_items[0];
      if ((write_refused[m] || read_refused[m]) && idle_seen[m]) begin
        fail($sformatf("memory %0d: access refused while STATUS read IDLE", m));
      end
      if (write_refused[m]) begin
        refused++;
        expect_equal($sformatf("memory %0d after a refused write", m), end_word[m], start_word[m]);
      end else if (end_word[m] === (~start_word[m] & mask)) begin
        landed++;
      end else begin
        fail($sformatf("memory %0d: write neither landed nor refused, reads 0x%08h, written 0x%08h, before 0x%08h", m,
                       end_word[m], ~start_word[m] & mask, start_word[m]));
      end
      if (read_refused[m]) begin
        refused++;
        expect_equal($sformatf("memory %0d refused read", m), wait_word[m], 32'h0);
      end else if (wait_word[m] === (write_refused[m] ? start_word[m] : ~start_word[m] & mask)) begin
        landed++;
      end else begin
        fail($sformatf("memory %0d: read neither served nor refused, gave 0x%08h, expected 0x%08h", m, wait_word[m],
                       write_refused[m] ? start_word[m] : ~start_word[m] & mask));
      end
    end

    // Case values back where a write landed
    for (int m = 1; m <= 12; m++) begin
      if (end_word[m] !== start_word[m] && (m == MemTable || m == MemCodebook || m == MemTwiddle)) begin
        wait_access(m, start_word[m], 1'b1);
      end
    end
    clear_status();
    write_ctrl(case_ctrl);
    mac_forget_credit();
    check_end($sformatf("%0d of 24 accesses refused, %0d landed", refused, landed));
  endtask

  // The reset tests use a lone full-loaded symbol without window, whose output needs no symbol number.
  task automatic test_resets();
    strobe_place = PlaceEarly;
    load_case("latency_short");
    configure_case();
    if (case_has_bpsk || case_beta != 0) begin
      fail("bench fault: the reset tests need a case without unloaded carriers or window");
    end
    test_reset_traffic();
    test_reset_sweep();
    check_long_against_reset();
    check_reset_at_afe_pins();
    check_access_during_reset_wait();
  endtask

  // Resets at the AFE pins and while waiting for mac_clk
  task automatic test_reset_edge();
    strobe_place = PlaceEarly;
    load_case("latency_short");
    configure_case();
    check_reset_at_afe_pins();
  endtask

  task automatic test_reset_wait();
    load_case("latency_short");
    configure_case();
    check_access_during_reset_wait();
  endtask

  task automatic test_drop_reset();
    load_case("light");
    configure_case();
    check_drop_at_mac_reset();
  endtask

  task automatic test_run_stop();
    load_case("sparse");
    configure_case();
    test_stops_after_strobes();
  endtask

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    keep_going = $test$plusargs("keep_going");
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("mac_allowance=%d", mac_late_words));
    void'($value$plusargs("mac_restart=%d", mac_restart_limit));
    mac_allowance = mac_late_words;
    void'($urandom(seed));
    mac_phase_ps = 1000 + int'($urandom % 8000);
    mac_restart_state = 32'h9E37_79B9 ^ 32'(seed);

    // Power-on reset at its minimum length, clocks running. Asynchronous resets act on an edge in simulation,
    // so rst_n falls after time 0 and spi_cs_n rises after it, which also resets the SPI transfer logic.
    #1ns;
    rst_n = 1'b0;
    #1ns;
    spi_cs_n = 1'b1;
    #(ResetLowPs * 1ps - 1ns);
    rst_n = 1'b1;
    xcheck_on = 1'b1;
    afe_clock_check_on = 1'b1;
    monitor_on = 1'b1;
    $display("NOTE test %s, seed %0d, core period %0.3f ns, MAC phase %0d ps, %0d words after a fall, restart %s",
             test_name, seed, core_half_ps * 2 / 1000.0, mac_phase_ps, mac_late_words,
             (mac_restart_limit > 2) ? $sformatf("2 to %0d cycles", mac_restart_limit)
                                     : $sformatf("%0d cycles", mac_restart_limit));

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "figures": test_figures();
      "loading": test_loading();
      "spi": test_spi();
      "saturation": test_saturation();
      "window": test_window();
      "drop": test_drop();
      "fifo": test_fifo();
      "resets": test_resets();
      "run_stop": test_run_stop();
      "drop_reset": test_drop_reset();
      "reset_edge": test_reset_edge();
      "reset_wait": test_reset_wait();
      default: fail({"unknown test ", test_name});
    endcase

    // Latency spread
    if (latency_count > 1) begin
      check_begin("latency spread");
      if (latency_max - latency_min > LatencySpread) begin
        fail($sformatf("burst latencies range from %0d to %0d cycles", latency_min, latency_max));
      end
      check_end($sformatf("%0d bursts from %0d to %0d cycles", latency_count, latency_min, latency_max));
    end
    if (afe_clock_errors != 0) begin
      fail($sformatf("%0d forwarded clock errors", afe_clock_errors));
    end

    // AFE data edges over the run
    if (data_changes > 0) begin
      check_begin("AFE data change on falling edges of core_clk");
      if (data_edge_errors != 0) begin
        fail($sformatf("%0d changes while core_clk was high, the first %s", data_edge_errors, data_edge_first));
      end
      check_end($sformatf("%0d changes watched", data_changes));
    end
    bench_finish();
  end

endmodule
