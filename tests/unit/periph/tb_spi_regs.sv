// SPI slave, registers and memory bus against an SPI master and memory owners
`timescale 1ns / 1ps

module tb_spi_regs;

  // Clocks
  logic core_clk = 1'b0;
  logic mac_clk = 1'b0;
  logic mac_clk_running = 1'b1;

  always #5.0 core_clk = ~core_clk;

  initial begin
    #2.7;
    forever begin
      #5.003;
      if (mac_clk_running) begin
        mac_clk = ~mac_clk;
      end
    end
  end

  // Design under test
  logic rst_n = 1'b1;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b0;
  logic spi_mosi = 1'b0;
  logic spi_miso;
  logic dp_reset_start;
  logic mac_reset_start;
  logic dp_reset_busy;
  logic mac_reset_busy;
  logic mac_clk_g;
  logic spi_sclk_g;
  logic rst_core_n;
  logic rst_dp_n;
  logic rst_macif_core_n;
  logic rst_macif_mac_n;
  logic rst_spi_transfer_n;

  logic units_idle = 1'b1;
  logic ev_short = 1'b0;
  logic ev_long = 1'b0;
  logic ev_dropped = 1'b0;
  logic ev_overflow = 1'b0;
  logic sym_started = 1'b0;
  logic cfg_run;
  logic cfg_port_a_en;
  logic cfg_port_b_en;
  logic [10:0] cfg_guard;
  logic [7:0] cfg_beta;
  logic [3:0] mem_sel;
  logic [9:0] mem_addr;
  logic mem_wr;
  logic mem_rd;
  logic [63:0] mem_wdata;
  logic [63:0] mem_wmask;
  logic mem_rvalid = 1'b0;
  logic [63:0] mem_rdata = '0;
  logic irq;

  clk_rst u_clk_rst (
    .core_clk           (core_clk),
    .mac_clk            (mac_clk),
    .spi_sclk           (spi_sclk),
    .rst_n              (rst_n),
    .spi_cs_n           (spi_cs_n),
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

  spi_regs u_spi_regs (
    .clk                (core_clk),
    .rst_core_n         (rst_core_n),
    .rst_dp_n           (rst_dp_n),
    .rst_n              (rst_n),
    .spi_sclk_g         (spi_sclk_g),
    .rst_spi_transfer_n (rst_spi_transfer_n),
    .spi_mosi           (spi_mosi),
    .spi_miso           (spi_miso),
    .units_idle         (units_idle),
    .ev_short           (ev_short),
    .ev_long            (ev_long),
    .ev_dropped         (ev_dropped),
    .ev_overflow        (ev_overflow),
    .sym_started        (sym_started),
    .dp_reset_busy      (dp_reset_busy),
    .mac_reset_busy     (mac_reset_busy),
    .dp_reset_start     (dp_reset_start),
    .mac_reset_start    (mac_reset_start),
    .cfg_run            (cfg_run),
    .cfg_port_a_en      (cfg_port_a_en),
    .cfg_port_b_en      (cfg_port_b_en),
    .cfg_guard          (cfg_guard),
    .cfg_beta           (cfg_beta),
    .mem_sel            (mem_sel),
    .mem_addr           (mem_addr),
    .mem_wr             (mem_wr),
    .mem_rd             (mem_rd),
    .mem_wdata          (mem_wdata),
    .mem_wmask          (mem_wmask),
    .mem_rvalid         (mem_rvalid),
    .mem_rdata          (mem_rdata),
    .irq                (irq)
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

  // Register map
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CTRL = 16'h0001;
  localparam logic [15:0] ADDRESS_GUARD = 16'h0002;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0003;
  localparam logic [15:0] ADDRESS_IRQ_EN = 16'h0004;
  localparam logic [15:0] ADDRESS_SYMBOLS = 16'h0005;

  // Memory owners: one model of all twelve memories, 64-bit words
  logic [63:0] memory [int];
  int bus_outside_idle = 0;
  int bus_writes = 0;
  int bus_reads = 0;

  function automatic int memory_key(input logic [3:0] select, input logic [9:0] word);
    return int'(select) * 1024 + int'(word);
  endfunction

  function automatic logic [63:0] memory_word(input logic [3:0] select, input logic [9:0] word);
    int key;
    key = memory_key(select, word);
    return memory.exists(key) ? memory[key] : 64'd0;
  endfunction

  always @(posedge core_clk) begin
    if (rst_core_n === 1'b1 && (mem_wr === 1'b1 || mem_rd === 1'b1)) begin
      if (!(cfg_run === 1'b0 && units_idle === 1'b1)) begin
        bus_outside_idle++;
      end
    end
    if (rst_core_n === 1'b1 && mem_wr === 1'b1) begin
      bus_writes++;
      memory[memory_key(mem_sel, mem_addr)] = (memory_word(mem_sel, mem_addr) & ~mem_wmask) | (mem_wdata & mem_wmask);
    end
  end

  always @(posedge core_clk) begin
    if (rst_core_n === 1'b1 && mem_rd === 1'b1) begin
      logic [63:0] value;
      int latency;
      bus_reads++;
      value = memory_word(mem_sel, mem_addr);
      latency = $urandom_range(4, 1);
      fork
        begin
          repeat (latency - 1) @(posedge core_clk);
          #0.2;
          mem_rvalid = 1'b1;
          mem_rdata = value;
          @(posedge core_clk);
          #0.2;
          mem_rvalid = 1'b0;
          mem_rdata = '0;
        end
      join_none
    end
  end

  // SPI master, mode 0 at 20 MHz. A transfer starts at a chosen phase
  // against core_clk.
  realtime half_period = 25.0;
  realtime start_phase = 0.0;

  task automatic spi_start();
    @(posedge core_clk);
    #(start_phase);
    spi_cs_n = 1'b0;
    #(half_period);
  endtask

  task automatic spi_bit(input logic out_bit, output logic in_bit);
    spi_mosi = out_bit;
    #(half_period);
    in_bit = spi_miso;
    spi_sclk = 1'b1;
    #(half_period);
    spi_sclk = 1'b0;
  endtask

  // spi_cs_n rises a chosen time after the last rising edge
  task automatic spi_stop_after_last_edge(input realtime delay);
    spi_sclk = 1'b1;
    #(delay);
    spi_cs_n = 1'b1;
    spi_sclk = 1'b0;
    #(2.0 * half_period);
  endtask

  task automatic spi_stop();
    #(half_period);
    spi_cs_n = 1'b1;
    #(2.0 * half_period);
  endtask

  task automatic spi_bits(input logic [31:0] value, input int count, output logic [31:0] in_value);
    logic in_bit;
    in_value = '0;
    for (int index = count - 1; index >= 0; index--) begin
      spi_bit(value[index], in_bit);
      in_value = {in_value[30:0], in_bit};
    end
  endtask

  // Multi-item write; the last item's last bit is followed by spi_cs_n
  // after cs_delay (0 means a regular end)
  task automatic spi_write(input logic [15:0] address, input logic [31:0] items [$], input realtime cs_delay = 0.0);
    logic [31:0] ignored;
    int width;
    logic in_bit;
    width = (address[15:12] == 4'd1) ? 16 : 32;
    spi_start();
    spi_bits({8'h00, 8'h02, address}, 24, ignored);
    foreach (items[item]) begin
      if (cs_delay > 0.0 && item == items.size() - 1) begin
        spi_bits(items[item] >> 1, width - 1, ignored);
        spi_mosi = items[item][0];
        #(half_period);
        spi_stop_after_last_edge(cs_delay);
        return;
      end
      spi_bits(items[item], width, ignored);
    end
    spi_stop();
  endtask

  task automatic spi_write_one(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] items [$];
    items.push_back(value);
    spi_write(address, items);
  endtask

  task automatic spi_read(input logic [15:0] address, input int count, output logic [31:0] values [$]);
    logic [31:0] ignored;
    logic [31:0] value;
    int width;
    width = (address[15:12] == 4'd1) ? 16 : 32;
    values.delete();
    spi_start();
    spi_bits({8'h00, 8'h03, address}, 24, ignored);
    spi_bits(32'h0, 8, ignored);
    for (int item = 0; item < count; item++) begin
      spi_bits(32'h0, width, value);
      values.push_back(value);
    end
    spi_stop();
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    logic [31:0] values [$];
    spi_read(address, 1, values);
    value = values[0];
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_register(address, value);
    check(value === expected, $sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  task automatic clear_status();
    spi_write_one(ADDRESS_STATUS, 32'h3E);
  endtask

  task automatic expect_refused(input bit refused, input string what);
    logic [31:0] value;
    read_register(ADDRESS_STATUS, value);
    check(value[1] === refused, $sformatf("%s: REFUSED is %b, expected %b", what, value[1], refused));
    if (value[1]) begin
      clear_status();
    end
  endtask

  task automatic chip_reset();
    @(posedge core_clk);
    #2.1;
    rst_n = 1'b0;
    #50.0;
    rst_n = 1'b1;
  endtask

  // Carrier table row from the specification's formula, by search over rows
  function automatic int row_of_carrier(input int carrier, output bit high);
    int u;
    high = (carrier > 1024);
    u = high ? 2048 - carrier : carrier;
    if (u == 1024) begin
      return 0;
    end
    for (int row = 1; row < 1024; row++) begin
      int t;
      int m;
      t = 0;
      while ((1 << (9 - t)) > row) begin
        t++;
      end
      m = row - (1 << (9 - t));
      if (((2 * m + 1) << t) == u) begin
        return row;
      end
    end
    return -1;
  endfunction

  // First accesses after the chip reset
  task automatic test_first_access();
    logic [31:0] value;
    chip_reset();
    #3.0;
    spi_write_one(ADDRESS_IRQ_EN, 32'h2A);
    expect_register(ADDRESS_IRQ_EN, 32'h2A, "write as the first access after reset");
    chip_reset();
    #3.0;
    read_register(ADDRESS_ID, value);
    check(value === 32'h43545831, $sformatf("ID as the first access after reset reads %h", value));
    expect_register(ADDRESS_IRQ_EN, 32'h0, "IRQ_EN after reset");
    expect_register(ADDRESS_GUARD, 32'h20, "GUARD after reset");
    expect_register(ADDRESS_CTRL, 32'h0, "CTRL after reset");
    expect_register(ADDRESS_STATUS, 32'h1, "STATUS after reset");
    expect_register(ADDRESS_SYMBOLS, 32'h0, "SYMBOLS after reset");
    expect_register(16'h0006, 32'h0, "unmapped register");
    $display("first access after reset: write and read");
  endtask

  // CTRL and the soft resets
  int dp_reset_count = 0;
  int macif_reset_count = 0;

  always @(negedge rst_dp_n) begin
    dp_reset_count++;
  end

  always @(negedge rst_macif_core_n) begin
    macif_reset_count++;
  end

  task automatic test_ctrl();
    logic [31:0] value;
    int dp_before;
    int macif_before;

    spi_write_one(ADDRESS_CTRL, 32'h6);
    expect_register(ADDRESS_CTRL, 32'h6, "CTRL port enables");
    check(cfg_port_a_en === 1'b1 && cfg_port_b_en === 1'b1 && cfg_run === 1'b0, "CTRL outputs");
    spi_write_one(ADDRESS_CTRL, 32'h1);
    check(cfg_run === 1'b1 && cfg_port_a_en === 1'b0, "CTRL.RUN output");
    expect_register(ADDRESS_STATUS, 32'h0, "STATUS.IDLE is 0 while running");
    spi_write_one(ADDRESS_CTRL, 32'h0);

    // SYMBOLS counts, DP_RESET clears it and MAC_RESET does not
    for (int index = 0; index < 7; index++) begin
      @(posedge core_clk);
      #0.5;
      sym_started = 1'b1;
      @(posedge core_clk);
      #0.5;
      sym_started = 1'b0;
    end
    expect_register(ADDRESS_SYMBOLS, 32'd7, "SYMBOLS after seven starts");

    dp_before = dp_reset_count;
    macif_before = macif_reset_count;
    spi_write_one(ADDRESS_CTRL, 32'h200 | 32'h4);
    check(dp_reset_count == dp_before && macif_reset_count == macif_before + 1, "MAC_RESET reset the wrong domains");
    expect_register(ADDRESS_CTRL, 32'h4, "CTRL after MAC_RESET");
    expect_register(ADDRESS_SYMBOLS, 32'd7, "SYMBOLS after MAC_RESET");

    spi_write_one(ADDRESS_CTRL, 32'h100 | 32'h4);
    check(dp_reset_count == dp_before + 1 && macif_reset_count == macif_before + 2, "DP_RESET reset the wrong domains");
    expect_register(ADDRESS_CTRL, 32'h4, "CTRL after DP_RESET");
    expect_register(ADDRESS_SYMBOLS, 32'd0, "SYMBOLS after DP_RESET");

    // The bits read 1 while the MAC side cannot finish
    mac_clk_running = 1'b0;
    spi_write_one(ADDRESS_CTRL, 32'h300);
    expect_register(ADDRESS_CTRL, 32'h300, "CTRL while soft resets wait for mac_clk");
    mac_clk_running = 1'b1;
    expect_register(ADDRESS_CTRL, 32'h0, "CTRL once mac_clk runs again");

    // Write as the first access after each soft reset
    spi_write_one(ADDRESS_CTRL, 32'h100);
    spi_write_one(ADDRESS_IRQ_EN, 32'h04);
    expect_register(ADDRESS_IRQ_EN, 32'h04, "write right after DP_RESET");
    spi_write_one(ADDRESS_CTRL, 32'h200);
    spi_write_one(ADDRESS_IRQ_EN, 32'h08);
    expect_register(ADDRESS_IRQ_EN, 32'h08, "write right after MAC_RESET");
    spi_write_one(ADDRESS_IRQ_EN, 32'h00);
    $display("CTRL: run, port enables, DP_RESET and MAC_RESET");
  endtask

  // GUARD values and refusals
  task automatic guard_case(input int guard, input int code, input bit accepted);
    logic [31:0] previous;
    logic [31:0] written;
    read_register(ADDRESS_GUARD, previous);
    written = (32'(code) << 16) | 32'(guard);
    spi_write_one(ADDRESS_GUARD, written);
    if (accepted) begin
      expect_register(ADDRESS_GUARD, written & 32'h0007_07FF, $sformatf("GUARD G=%0d code %0d", guard, code));
    end else begin
      expect_register(ADDRESS_GUARD, previous, $sformatf("refused GUARD G=%0d code %0d", guard, code));
    end
    expect_refused(!accepted, $sformatf("GUARD G=%0d code %0d", guard, code));
  endtask

  task automatic test_guard();
    int betas [6] = '{0, 8, 16, 32, 64, 128};
    guard_case(1024, 5, 1'b1);
    check(cfg_guard == 11'd1024 && cfg_beta == 8'd128, "cfg outputs for G=1024 and beta 128");
    guard_case(32, 2, 1'b1);
    check(cfg_guard == 11'd32 && cfg_beta == 8'd16, "cfg outputs for G=32 and beta 16");
    guard_case(32, 3, 1'b0);
    guard_case(64, 3, 1'b1);
    guard_case(128, 4, 1'b1);
    guard_case(224, 5, 1'b0);
    guard_case(256, 5, 1'b1);
    guard_case(0, 0, 1'b0);
    guard_case(16, 0, 1'b0);
    guard_case(48, 0, 1'b0);
    guard_case(1056, 0, 1'b0);
    guard_case(2016, 0, 1'b0);
    guard_case(96, 6, 1'b0);
    guard_case(512, 7, 1'b0);
    for (int code = 0; code < 6; code++) begin
      guard_case(256, code, 1'b1);
      check(cfg_beta == 8'(betas[code]), $sformatf("cfg_beta for code %0d is %0d", code, cfg_beta));
    end

    // Outside idle every GUARD write is refused
    units_idle = 1'b0;
    guard_case(512, 1, 1'b0);
    units_idle = 1'b1;
    spi_write_one(ADDRESS_CTRL, 32'h1);
    guard_case(512, 1, 1'b0);
    spi_write_one(ADDRESS_CTRL, 32'h0);
    guard_case(32, 0, 1'b1);
    $display("GUARD: accepted and refused values");
  endtask

  // STATUS, W1C, IRQ_EN and irq
  task automatic pulse_event(input int bit_index);
    @(posedge core_clk);
    #0.5;
    case (bit_index)
      2: ev_short = 1'b1;
      3: ev_long = 1'b1;
      4: ev_dropped = 1'b1;
      5: ev_overflow = 1'b1;
      default: ;
    endcase
    @(posedge core_clk);
    #0.5;
    ev_short = 1'b0;
    ev_long = 1'b0;
    ev_dropped = 1'b0;
    ev_overflow = 1'b0;
  endtask

  task automatic test_status();
    clear_status();
    expect_register(ADDRESS_STATUS, 32'h1, "STATUS clear and idle");
    for (int bit_index = 2; bit_index <= 5; bit_index++) begin
      pulse_event(bit_index);
      expect_register(ADDRESS_STATUS, 32'h1 | (32'h1 << bit_index), $sformatf("STATUS event %0d", bit_index));
      spi_write_one(ADDRESS_STATUS, 32'h3F & ~(32'h1 << bit_index));
      expect_register(ADDRESS_STATUS, 32'h1 | (32'h1 << bit_index), "W1C of other bits keeps the bit");
      spi_write_one(ADDRESS_STATUS, 32'h1 << bit_index);
      expect_register(ADDRESS_STATUS, 32'h1, "W1C clears the bit");
    end

    // An event in the clearing cycle wins
    fork
      spi_write_one(ADDRESS_STATUS, 32'h3E);
      begin
        pulse_event(3);
        wait (u_spi_regs.write_register === 1'b1);
        #0.5;
        ev_long = 1'b1;
        @(posedge core_clk);
        #0.5;
        ev_long = 1'b0;
      end
    join
    expect_register(ADDRESS_STATUS, 32'h9, "event in the W1C cycle stays set");
    clear_status();

    // IDLE follows the units and RUN, and a write to it does nothing
    units_idle = 1'b0;
    expect_register(ADDRESS_STATUS, 32'h0, "STATUS.IDLE with busy units");
    units_idle = 1'b1;
    spi_write_one(ADDRESS_STATUS, 32'h1);
    expect_register(ADDRESS_STATUS, 32'h1, "STATUS.IDLE is read only");

    // Interrupt
    spi_write_one(ADDRESS_IRQ_EN, 32'h3F);
    expect_register(ADDRESS_IRQ_EN, 32'h3E, "IRQ_EN bit 0 reads 0");
    check(irq === 1'b0, "irq without status");
    spi_write_one(ADDRESS_IRQ_EN, 32'h10);
    pulse_event(5);
    repeat (3) @(posedge core_clk);
    check(irq === 1'b0, "irq for a disabled bit");
    pulse_event(4);
    repeat (3) @(posedge core_clk);
    check(irq === 1'b1, "irq for an enabled bit");
    spi_write_one(ADDRESS_STATUS, 32'h10);
    repeat (3) @(posedge core_clk);
    check(irq === 1'b0, "irq after W1C");
    spi_write_one(ADDRESS_IRQ_EN, 32'h20);
    repeat (3) @(posedge core_clk);
    check(irq === 1'b1, "irq when enabling a set bit");
    spi_write_one(ADDRESS_IRQ_EN, 32'h00);
    clear_status();
    repeat (3) @(posedge core_clk);
    check(irq === 1'b0, "irq after clearing");
    $display("STATUS: events, W1C, IDLE and irq");
  endtask

  // Memories other than the table, multi-item transfers
  task automatic test_memories();
    logic [31:0] items [$];
    logic [31:0] values [$];
    for (int select = 2; select <= 12; select++) begin
      int first;
      logic [15:0] address;
      first = $urandom_range(1000);
      address = 16'(select << 12) | 16'(first);
      items.delete();
      for (int item = 0; item < 5; item++) begin
        items.push_back($urandom());
      end
      spi_write(address, items);
      for (int item = 0; item < 5; item++) begin
        int location;
        logic [63:0] word;
        location = first + item;
        word = memory_word(4'(select), 10'(location >> 1));
        check(word[(location % 2) * 32 +: 32] === items[item],
              $sformatf("memory %0d half-word %0d holds %h, expected %h", select, location, word[(location % 2) * 32 +: 32], items[item]));
      end
      spi_read(address, 5, values);
      for (int item = 0; item < 5; item++) begin
        check(values[item] === items[item], $sformatf("memory %0d item %0d reads %h, expected %h", select, item, values[item], items[item]));
      end
    end

    // Region above the memories is ignored
    spi_write_one(16'hD004, 32'h12345678);
    expect_register(16'hD004, 32'h0, "address region 13");
    expect_refused(1'b0, "region 13");
    $display("memories: five-item writes and reads in each of memories 2 to 12");
  endtask

  // Carrier table by carrier number
  task automatic test_table();
    logic [31:0] items [$];
    logic [31:0] values [$];
    int writes_before;
    int mismatches;
    items.delete();
    for (int carrier = 1; carrier < 2048; carrier++) begin
      items.push_back(32'((carrier * 40503 + 777) & 16'hFFFF));
    end
    spi_write(16'h1001, items);
    mismatches = 0;
    for (int carrier = 1; carrier < 2048; carrier++) begin
      int row;
      bit high;
      logic [63:0] word;
      row = row_of_carrier(carrier, high);
      word = memory_word(4'd1, 10'(row));
      if (high) begin
        word = word >> 16;
      end
      if (word[15:0] !== items[carrier - 1][15:0]) begin
        mismatches++;
        if (mismatches < 5) begin
          $display("carrier %0d in row %0d half %0d holds %h", carrier, row, high, word[15:0]);
        end
      end
    end
    check(mismatches == 0, $sformatf("%0d carriers in the wrong table place", mismatches));
    check(memory_word(4'd1, 10'd0) >> 16 == 0, "high half of row 0 written");

    spi_read(16'h1000 | 16'd1000, 50, values);
    for (int item = 0; item < 50; item++) begin
      check(values[item] === {16'h0, items[1000 + item - 1][15:0]},
            $sformatf("table carrier %0d reads %h", 1000 + item, values[item]));
    end

    // Carrier 0 is no entry
    writes_before = bus_writes;
    spi_write_one(16'h1000, 32'hBEEF);
    check(bus_writes == writes_before, "carrier 0 was written");
    expect_register(16'h1000, 32'h0, "carrier 0");
    expect_refused(1'b0, "carrier 0");
    $display("table: 2047 carriers in one transfer, translation checked");
  endtask

  // Memory access outside idle
  task automatic test_refused_memory();
    logic [31:0] values [$];
    logic [63:0] previous;
    int writes_before;
    int reads_before;
    previous = memory_word(4'd2, 10'd3);
    writes_before = bus_writes;
    reads_before = bus_reads;
    units_idle = 1'b0;
    spi_write_one(16'h2006, 32'hCAFE0001);
    check(memory_word(4'd2, 10'd3) === previous && bus_writes == writes_before, "refused write changed the memory");
    expect_refused(1'b1, "memory write outside idle");
    spi_read(16'h2006, 2, values);
    check(values[0] === 32'h0 && values[1] === 32'h0, "refused read returned data");
    check(bus_reads == reads_before, "refused read used the bus");
    expect_refused(1'b1, "memory read outside idle");
    spi_read(16'h1005, 1, values);
    check(values[0] === 32'h0, "refused table read returned data");
    expect_refused(1'b1, "table read outside idle");
    units_idle = 1'b1;
    spi_write_one(ADDRESS_CTRL, 32'h1);
    spi_write_one(16'hB000, 32'h1);
    expect_refused(1'b1, "twiddle write while running");
    spi_write_one(ADDRESS_CTRL, 32'h0);
    spi_read(16'h2006, 1, values);
    check(values[0] === previous[31:0], "memory changed by refused accesses");
    expect_refused(1'b0, "read while idle");
    check(bus_outside_idle == 0, "memory bus driven outside idle");
    $display("refusals: memory writes and reads outside idle");
  endtask

  // spi_cs_n right after the last bit, at phases across a core cycle
  task automatic test_cs_phases();
    logic [31:0] items [$];
    int phases;
    phases = 0;
    for (int step = 0; step < 40; step++) begin
      realtime delay;
      logic [15:0] address;
      start_phase = real'(step) * 0.25;
      delay = 0.1 + real'(step % 8) * 0.4;
      address = 16'h3100 + 16'(2 * step);
      items.delete();
      items.push_back(32'hA5000000 | 32'(step));
      items.push_back(32'h5A000000 | 32'(step));
      spi_write(address, items, delay);
      #(150.0);
      check(memory_word(4'd3, 10'(address[10:1]))[31:0] === items[0],
            $sformatf("phase %0.2f: first item lost", start_phase));
      check(memory_word(4'd3, 10'(address[10:1]))[63:32] === items[1],
            $sformatf("phase %0.2f, spi_cs_n %0.1f ns after the last edge: last item lost", start_phase, delay));
      phases++;
    end
    start_phase = 0.0;

    // The same for a register, then a read at each phase
    for (int step = 0; step < 40; step++) begin
      logic [31:0] value;
      items.delete();
      start_phase = real'(step) * 0.25;
      items.push_back(32'(step % 32) << 1);
      spi_write(ADDRESS_IRQ_EN, items, 0.1);
      read_register(ADDRESS_IRQ_EN, value);
      check(value === 32'(step % 32) << 1, $sformatf("phase %0.2f: IRQ_EN write lost", start_phase));
    end
    start_phase = 0.0;
    spi_write_one(ADDRESS_IRQ_EN, 32'h0);
    $display("spi_cs_n after the last bit: %0d memory and 40 register phases", phases);
  endtask

  // Cut transfers, unknown commands, header only
  task automatic test_cut_transfers();
    logic [31:0] ignored;
    logic [31:0] values [$];
    logic [63:0] previous;
    int writes_before;

    // Second item cut short
    spi_start();
    spi_bits({8'h00, 8'h02, 16'h2040}, 24, ignored);
    spi_bits(32'h11112222, 32, ignored);
    spi_bits(32'h3333, 16, ignored);
    spi_stop();
    check(memory_word(4'd2, 10'h20)[31:0] === 32'h11112222, "complete item of a cut transfer");
    check(memory_word(4'd2, 10'h20)[63:32] !== 32'h33330000 && memory_word(4'd2, 10'h20)[63:32] !== 32'h00003333, "cut item was written");

    // Unknown command
    writes_before = bus_writes;
    spi_start();
    spi_bits({8'h00, 8'h05, 16'h2040}, 24, ignored);
    spi_bits(32'h44445555, 32, ignored);
    spi_stop();
    check(bus_writes == writes_before, "unknown command wrote");

    // Header only, then a short header
    spi_start();
    spi_bits({8'h00, 8'h02, 16'h0004}, 24, ignored);
    spi_stop();
    spi_start();
    spi_bits({8'h00, 8'h02, 16'h0004}, 13, ignored);
    spi_stop();
    check(bus_writes == writes_before, "header-only transfer wrote");

    // Read cut in the middle, then a full read
    spi_start();
    spi_bits({8'h00, 8'h03, 16'h0000}, 24, ignored);
    spi_bits(32'h0, 8 + 11, ignored);
    spi_stop();
    spi_read(ADDRESS_ID, 2, values);
    check(values[0] === 32'h43545831 && values[1] === 32'h0, "read after a cut read");
    expect_register(ADDRESS_IRQ_EN, 32'h0, "header-only write changed IRQ_EN");
    $display("cut transfers and unknown commands are ignored");
  endtask

  // Sequence. A two-state simulator runs an asynchronous reset only on its
  // edge, so spi_cs_n starts low and rises at once, which resets the
  // transfer logic from a random start state.
  initial begin
    #0.5;
    spi_cs_n = 1'b1;
    #0.5;
    rst_n = 1'b0;
    #50.0;
    rst_n = 1'b1;
    #200.0;

    test_first_access();
    test_ctrl();
    test_guard();
    test_status();
    test_memories();
    test_table();
    test_refused_memory();
    test_cs_phases();
    test_cut_transfers();

    if (errors == 0) begin
      $display("PASS tb_spi_regs: %0d checks", checks);
    end else begin
      $display("FAIL tb_spi_regs: %0d of %0d checks failed", errors, checks);
      $fatal(1, "tb_spi_regs failed");
    end
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "tb_spi_regs timed out");
  end

endmodule
