// Front of the data path against the reference model: unpacker, feed, precoder and rotator
`timescale 1ns / 1ps

module tb_front;

  localparam int unsigned SCRIPT_WORDS = 1 << 18;
  localparam int unsigned EXPECT_WORDS = 1 << 17;
  localparam int unsigned STROBES = 64;
  localparam int unsigned REPORT_LIMIT = 20;

  localparam logic [3:0] END = 4'd0;
  localparam logic [3:0] WAIT = 4'd1;
  localparam logic [3:0] BUS_WRITE = 4'd2;
  localparam logic [3:0] BUS_READ = 4'd3;
  localparam logic [3:0] CONFIG = 4'd4;
  localparam logic [3:0] ENTRY = 4'd5;
  localparam logic [3:0] STROBE = 4'd6;
  localparam logic [3:0] MAC_RESET = 4'd7;
  localparam logic [3:0] CHECK_READY = 4'd8;
  localparam logic [3:0] MAC_BEAT = 4'd9;

  localparam logic [1:0] NEW = 2'd0;
  localparam logic [1:0] QUEUED = 2'd1;
  localparam logic [1:0] DROPPED = 2'd2;

  // Clock and resets
  logic clk = 1'b0;
  logic rst_dp_n = 1'b0;
  logic rst_macif_core_n = 1'b0;
  int cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    if (rst_dp_n) begin
      cycle <= cycle + 1;
    end
  end

  // Configuration and stimulus
  logic cfg_run = 1'b0;
  logic [10:0] cfg_guard = 11'd32;
  logic [7:0] cfg_beta = 8'd0;
  logic strobe;
  logic [3:0] mem_sel = '0;
  logic [9:0] mem_addr = '0;
  logic mem_wr = 1'b0;
  logic mem_rd = 1'b0;
  logic [63:0] mem_wdata = '0;
  logic [63:0] mem_wmask = '0;

  // Design under test
  logic phase;
  logic sym_started;
  logic ev_dropped;
  logic ev_short;
  logic ev_long;
  logic buf_ready;
  logic feed_idle;
  logic unpacker_idle;
  logic precoder_idle;
  logic rotator_idle;
  logic restart_pending;
  logic [5:0] release_index;
  logic unpacker_active;
  logic [5:0] unpacker_symbol;
  logic strobe_arrived;
  logic symbol_dropped;
  logic table_read;
  logic [9:0] table_read_row;
  logic [31:0] table_rdata;
  logic carrier_load;
  logic carrier_buffer;
  logic carrier_high;
  logic [31:0] carrier_data;
  logic [3:0] carrier_mask;
  logic row_write;
  logic [9:0] row_write_row;
  logic fifo_empty;
  logic fifo_pop;
  logic [15:0] fifo_word;
  logic fifo_has_word;
  logic fifo_end;
  logic feed_rvalid;
  logic [63:0] feed_rdata;
  logic precoder_rvalid;
  logic [63:0] precoder_rdata;
  logic point_valid;
  logic point_first;
  logic [11:0] point;
  logic point_conj;
  logic point_zero;
  logic [7:0] point_index;
  logic [7:0] s0_re;
  logic [7:0] s0_im;
  logic [7:0] s1_re;
  logic [7:0] s1_im;
  logic z_valid;
  logic z_first;
  logic [11:0] z_point;
  logic [15:0] z_re;
  logic [15:0] z_im;
  logic x_valid;
  logic x_first;
  logic [15:0] x_re;
  logic [15:0] x_im;

  unpacker u_unpacker (
    .clk             (clk),
    .rst_dp_n        (rst_dp_n),
    .rst_macif_core_n(rst_macif_core_n),
    .scan_en         (1'b0),
    .cfg_run         (cfg_run),
    .phase           (phase),
    .fifo_empty      (fifo_empty),
    .fifo_pop        (fifo_pop),
    .fifo_word       (fifo_word),
    .fifo_has_word   (fifo_has_word),
    .fifo_end        (fifo_end),
    .restart_pending (restart_pending),
    .release_index   (release_index),
    .strobe_arrived  (strobe_arrived),
    .symbol_dropped  (symbol_dropped),
    .active          (unpacker_active),
    .symbol          (unpacker_symbol),
    .table_read      (table_read),
    .table_read_row  (table_read_row),
    .table_rdata     (table_rdata),
    .carrier_load    (carrier_load),
    .carrier_buffer  (carrier_buffer),
    .carrier_high    (carrier_high),
    .carrier_data    (carrier_data),
    .carrier_mask    (carrier_mask),
    .row_write       (row_write),
    .row_write_row   (row_write_row),
    .buf_ready       (buf_ready),
    .ev_short        (ev_short),
    .ev_long         (ev_long),
    .idle            (unpacker_idle)
  );

  feed u_feed (
    .clk             (clk),
    .rst_dp_n        (rst_dp_n),
    .rst_macif_core_n(rst_macif_core_n),
    .scan_en         (1'b0),
    .cfg_run         (cfg_run),
    .cfg_guard       (cfg_guard),
    .cfg_beta        (cfg_beta),
    .strobe          (strobe),
    .phase           (phase),
    .sym_started     (sym_started),
    .ev_dropped      (ev_dropped),
    .idle            (feed_idle),
    .restart_pending (restart_pending),
    .release_index   (release_index),
    .unpacker_active (unpacker_active),
    .unpacker_symbol (unpacker_symbol),
    .strobe_arrived  (strobe_arrived),
    .symbol_dropped  (symbol_dropped),
    .table_read      (table_read),
    .table_read_row  (table_read_row),
    .table_rdata     (table_rdata),
    .carrier_load    (carrier_load),
    .carrier_buffer  (carrier_buffer),
    .carrier_high    (carrier_high),
    .carrier_data    (carrier_data),
    .carrier_mask    (carrier_mask),
    .row_write       (row_write),
    .row_write_row   (row_write_row),
    .mem_sel         (mem_sel),
    .mem_addr        (mem_addr),
    .mem_wr          (mem_wr),
    .mem_rd          (mem_rd),
    .mem_wdata       (mem_wdata),
    .mem_wmask       (mem_wmask),
    .mem_rvalid      (feed_rvalid),
    .mem_rdata       (feed_rdata),
    .point_valid     (point_valid),
    .point_first     (point_first),
    .point           (point),
    .point_conj      (point_conj),
    .point_zero      (point_zero),
    .point_index     (point_index),
    .s0_re           (s0_re),
    .s0_im           (s0_im),
    .s1_re           (s1_re),
    .s1_im           (s1_im)
  );

  precoder u_precoder (
    .clk        (clk),
    .rst_dp_n   (rst_dp_n),
    .scan_en    (1'b0),
    .point_valid(point_valid),
    .point_first(point_first),
    .point      (point),
    .point_conj (point_conj),
    .point_zero (point_zero),
    .point_index(point_index),
    .s0_re      (s0_re),
    .s0_im      (s0_im),
    .s1_re      (s1_re),
    .s1_im      (s1_im),
    .mem_sel    (mem_sel),
    .mem_addr   (mem_addr),
    .mem_wr     (mem_wr),
    .mem_rd     (mem_rd),
    .mem_wdata  (mem_wdata),
    .mem_wmask  (mem_wmask),
    .mem_rvalid (precoder_rvalid),
    .mem_rdata  (precoder_rdata),
    .z_valid    (z_valid),
    .z_first    (z_first),
    .z_point    (z_point),
    .z_re       (z_re),
    .z_im       (z_im),
    .idle       (precoder_idle)
  );

  rotator u_rotator (
    .clk      (clk),
    .rst_dp_n (rst_dp_n),
    .scan_en  (1'b0),
    .cfg_guard(cfg_guard),
    .z_valid  (z_valid),
    .z_first  (z_first),
    .z_point  (z_point),
    .z_re     (z_re),
    .z_im     (z_im),
    .x_valid  (x_valid),
    .x_first  (x_first),
    .x_re     (x_re),
    .x_im     (x_im),
    .idle     (rotator_idle)
  );

  // Errors
  int errors = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  // MAC FIFO read side: an entry pushed in one cycle shows at the output in
  // the next, and a pop frees the output for the following entry at once
  logic [17:0] fifo [$];
  logic fifo_valid = 1'b0;
  logic [17:0] fifo_head = '0;
  logic script_strobe = 1'b0;

  // With +mac the MAC interface itself stands in its place, on a MAC clock
  // 1% slower than the core clock, so that the phase between them sweeps
  logic use_mac;
  logic mac_clk = 1'b0;
  logic [15:0] mac_data = '0;
  logic mac_valid = 1'b0;
  logic mac_sym_start = 1'b0;
  logic mac_buf_free;
  logic [17:0] mac_beats [$];
  logic mac_fifo_empty;
  logic [15:0] mac_fifo_word;
  logic mac_fifo_has_word;
  logic mac_fifo_end;
  logic mac_strobe;
  logic mac_overflow;

  initial begin
    use_mac = $test$plusargs("mac");
  end

  always #5.05 mac_clk = ~mac_clk;

  always @(negedge mac_clk) begin
    if (mac_beats.size() > 0) begin
      {mac_sym_start, mac_valid, mac_data} <= mac_beats.pop_front();
    end else begin
      {mac_sym_start, mac_valid, mac_data} <= '0;
    end
  end

  mac_if u_mac_if (
    .clk             (clk),
    .mac_clk_g       (mac_clk),
    .rst_core_n      (rst_dp_n),
    .rst_macif_core_n(rst_macif_core_n),
    .rst_macif_mac_n (rst_macif_core_n),
    .scan_en         (1'b0),
    .mac_data        (mac_data),
    .mac_valid       (mac_valid),
    .mac_sym_start   (mac_sym_start),
    .mac_buf_free    (mac_buf_free),
    .buf_ready       (buf_ready),
    .fifo_empty      (mac_fifo_empty),
    .fifo_pop        (fifo_pop),
    .fifo_word       (mac_fifo_word),
    .fifo_has_word   (mac_fifo_has_word),
    .fifo_end        (mac_fifo_end),
    .strobe          (mac_strobe),
    .ev_overflow     (mac_overflow)
  );

  assign fifo_empty = use_mac ? mac_fifo_empty : !fifo_valid;
  assign fifo_word = use_mac ? mac_fifo_word : fifo_head[15:0];
  assign fifo_has_word = use_mac ? mac_fifo_has_word : fifo_head[16];
  assign fifo_end = use_mac ? mac_fifo_end : fifo_head[17];
  assign strobe = use_mac ? mac_strobe : script_strobe;

  // Cycles from the strobe to the word of a one-word symbol at the FIFO output
  int word_cycle = -1;
  int offset_count [-8:8];
  logic previous_empty = 1'b1;

  initial begin
    for (int offset = -8; offset <= 8; offset++) begin
      offset_count[offset] = 0;
    end
  end

  always @(posedge clk) begin
    previous_empty <= fifo_empty;
    if (use_mac && previous_empty && !fifo_empty && fifo_has_word) begin
      word_cycle = cycle;
    end
  end

  always @(posedge clk) begin
    if (!rst_macif_core_n) begin
      fifo_valid <= 1'b0;
    end else if ((!fifo_valid || fifo_pop) && fifo.size() > 0) begin
      fifo_head <= fifo.pop_front();
      fifo_valid <= 1'b1;
    end else if (fifo_pop) begin
      fifo_valid <= 1'b0;
    end
  end

  // Memory bus answers
  logic bus_rvalid;
  logic [63:0] bus_rdata;

  assign bus_rvalid = feed_rvalid || precoder_rvalid;
  assign bus_rdata = feed_rdata | precoder_rdata;

  // Strobes and the starts they must give
  int strobe_cycle [STROBES];
  logic [1:0] strobe_label [STROBES];
  int strobe_count = 0;
  int start_strobe [STROBES];
  int start_cycle [STROBES];
  int start_slot [STROBES];
  int start_count = 0;
  int next_strobe = 0;
  int drops = 0;
  int shorts = 0;
  int longs = 0;
  int slot = 4096;

  always @(posedge clk) begin
    if (use_mac && strobe) begin
      strobe_cycle[strobe_count] = cycle;
      strobe_label[strobe_count] = NEW;
      strobe_count++;
      if (word_cycle >= 0 && cycle - word_cycle <= 8) begin
        offset_count[word_cycle - cycle]++;
      end
      word_cycle = -1;
    end
    if (use_mac && word_cycle >= 0 && strobe_count > 0 && word_cycle - strobe_cycle[strobe_count - 1] <= 8) begin
      offset_count[word_cycle - strobe_cycle[strobe_count - 1]]++;
      word_cycle = -1;
    end
    if (rst_dp_n && sym_started) begin
      while (next_strobe < strobe_count && strobe_label[next_strobe] != NEW && strobe_label[next_strobe] != QUEUED) begin
        next_strobe++;
      end
      if (next_strobe >= strobe_count) begin
        fail("a symbol started without a strobe that may start it");
      end else begin
        if (phase) begin
          fail("a symbol started on an odd cycle");
        end
        if (strobe_label[next_strobe] == NEW) begin
          if (cycle != strobe_cycle[next_strobe] + 4 + ((strobe_cycle[next_strobe] + 4) % 2)) begin
            fail($sformatf("new burst of strobe %0d at cycle %0d started at %0d", next_strobe, strobe_cycle[next_strobe], cycle));
          end
          if (start_count > 0 && cycle < start_cycle[start_count - 1] + start_slot[start_count - 1]) begin
            fail($sformatf("new burst at %0d inside the slot of the symbol at %0d", cycle, start_cycle[start_count - 1]));
          end
        end else begin
          if (start_count == 0 || cycle != start_cycle[start_count - 1] + start_slot[start_count - 1]) begin
            fail($sformatf("queued strobe %0d started at %0d, off the grid", next_strobe, cycle));
          end
          if (strobe_cycle[next_strobe] + 4 > cycle) begin
            fail($sformatf("queued strobe %0d at %0d started before the fixed delay", next_strobe, strobe_cycle[next_strobe]));
          end
        end
        start_strobe[start_count] = next_strobe;
        start_cycle[start_count] = cycle;
        start_slot[start_count] = slot;
        start_count++;
        next_strobe++;
      end
    end
    if (rst_dp_n) begin
      drops <= drops + int'(ev_dropped);
      shorts <= shorts + int'(ev_short);
      longs <= longs + int'(ev_long);
    end
  end

  // Expected feed points and rotator outputs, 4096 a symbol
  logic [63:0] expect_feed [EXPECT_WORDS];
  logic [31:0] expect_rotator [EXPECT_WORDS];
  int feed_symbol = -1;
  int feed_position = 0;
  int rotator_symbol = -1;
  int rotator_position = 0;
  int checked_points = 0;

  always @(posedge clk) begin
    if (rst_dp_n && point_valid) begin
      logic [63:0] expected;
      logic [63:0] seen;
      if (point_first) begin
        feed_symbol++;
        feed_position = 0;
      end
      expected = expect_feed[feed_symbol * 4096 + feed_position];
      seen = {10'd0, s1_im, s1_re, s0_im, s0_re, point_index, point_zero, point_conj, point};
      if (feed_symbol < 0 || feed_symbol >= start_count) begin
        fail("feed output without a started symbol");
      end else if (expected[13] ? (seen[13:0] != expected[13:0]) : (seen != expected)) begin
        fail($sformatf("feed symbol %0d position %0d: %h, expected %h", feed_symbol, feed_position, seen, expected));
      end
      feed_position++;
    end
    if (rst_dp_n && x_valid) begin
      logic [31:0] expected;
      if (x_first) begin
        rotator_symbol++;
        rotator_position = 0;
        if (rotator_symbol < start_count) begin
          if (cycle != start_cycle[rotator_symbol] + 12) begin
            fail($sformatf("rotator output of symbol %0d at %0d, %0d after its start", rotator_symbol, cycle, cycle - start_cycle[rotator_symbol]));
          end
          if (strobe_label[start_strobe[rotator_symbol]] == NEW) begin
            $display("LATENCY strobe to first rotator output %0d cycles, strobe on cycle parity %0d", cycle - strobe_cycle[start_strobe[rotator_symbol]],
                     strobe_cycle[start_strobe[rotator_symbol]] % 2);
          end
        end
      end
      expected = expect_rotator[rotator_symbol * 4096 + rotator_position];
      if (rotator_symbol < 0 || rotator_symbol >= start_count) begin
        fail("rotator output without a started symbol");
      end else if ({x_im, x_re} != expected) begin
        fail($sformatf("rotator symbol %0d position %0d: %h, expected %h", rotator_symbol, rotator_position, {x_im, x_re}, expected));
      end
      rotator_position++;
      checked_points++;
    end
  end

  // Script
  logic [63:0] script [SCRIPT_WORDS];
  string case_folder;

  // One cycle of the script; a strobe lasts one cycle
  task automatic next_cycle();
    @(negedge clk);
    script_strobe = 1'b0;
  endtask

  task automatic bus_access(input logic [63:0] command, input logic [63:0] data, input logic read);
    mem_sel = command[59:56];
    mem_addr = command[49:40];
    mem_wr = !read;
    mem_rd = read;
    mem_wdata = data;
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      mem_wmask[8 * byte_index +: 8] = {8{command[32 + byte_index]}};
    end
    next_cycle();
    mem_wr = 1'b0;
    mem_rd = 1'b0;
    if (read) begin
      int answers;
      logic [63:0] answer;
      answers = 0;
      answer = '0;
      for (int wait_cycle = 0; wait_cycle < 4; wait_cycle++) begin
        @(posedge clk);
        if (bus_rvalid) begin
          answers++;
          answer = bus_rdata;
        end
        @(negedge clk);
      end
      if (answers != 1 || answer != data) begin
        fail($sformatf("bus read of memory %0d row %0d: %0d answers, %h, expected %h", command[59:56], command[49:40], answers, answer, data));
      end
    end
  endtask

  initial begin
    int pointer;
    logic [63:0] command;
    logic done;

    if (!$value$plusargs("case=%s", case_folder)) begin
      $fatal(1, "no +case folder");
    end
    $readmemh({case_folder, "/script.hex"}, script);
    $readmemh({case_folder, "/feed.hex"}, expect_feed);
    $readmemh({case_folder, "/rotator.hex"}, expect_rotator);

    // Reset, released so that cycle 0 is the first even cycle
    repeat (4) @(negedge clk);
    rst_dp_n = 1'b1;
    rst_macif_core_n = 1'b1;

    pointer = 0;
    done = 1'b0;
    while (!done) begin
      command = script[pointer];
      pointer++;
      case (command[63:60])
        WAIT: begin
          repeat (command[31:0]) next_cycle();
        end
        BUS_WRITE: begin
          bus_access(command, script[pointer], 1'b0);
          pointer++;
        end
        BUS_READ: begin
          bus_access(command, script[pointer], 1'b1);
          pointer++;
        end
        CONFIG: begin
          cfg_run = command[0];
          cfg_guard = command[26:16];
          cfg_beta = command[39:32];
          slot = 4096 + int'(cfg_guard) - int'(cfg_beta);
        end
        ENTRY: begin
          fifo.push_back(command[17:0]);
        end
        STROBE: begin
          script_strobe = 1'b1;
          strobe_cycle[strobe_count] = cycle;
          strobe_label[strobe_count] = command[1:0];
          strobe_count++;
        end
        MAC_RESET: begin
          rst_macif_core_n = 1'b0;
          fifo.delete();
          repeat (command[31:0]) next_cycle();
          rst_macif_core_n = 1'b1;
        end
        MAC_BEAT: begin
          mac_beats.push_back(command[17:0]);
        end
        CHECK_READY: begin
          if (buf_ready != command[0]) begin
            fail($sformatf("buf_ready is %0b, expected %0b", buf_ready, command[0]));
          end
        end
        default: begin
          done = 1'b1;
        end
      endcase
    end

    // Totals
    if (start_count != int'(command[15:0])) begin
      fail($sformatf("%0d symbols started, expected %0d", start_count, command[15:0]));
    end
    if (rotator_symbol + 1 != start_count || rotator_position != 4096) begin
      fail($sformatf("rotator gave %0d symbols, the last with %0d points", rotator_symbol + 1, rotator_position));
    end
    if (drops != int'(command[47:40]) || shorts != int'(command[39:32]) || longs != int'(command[31:24])) begin
      fail($sformatf("events dropped %0d short %0d long %0d, expected %0d %0d %0d", drops, shorts, longs,
                     command[47:40], command[39:32], command[31:24]));
    end
    if (!(feed_idle && precoder_idle && rotator_idle && unpacker_idle)) begin
      fail($sformatf("not idle at the end: feed %0b unpacker %0b precoder %0b rotator %0b", feed_idle, unpacker_idle, precoder_idle, rotator_idle));
    end

    $display("%s: %0d symbols, %0d rotator points checked, %0d strobes, %0d dropped, %0d short, %0d long",
             case_folder, start_count, checked_points, strobe_count, drops, shorts, longs);
    if (use_mac) begin
      for (int offset = -8; offset <= 8; offset++) begin
        if (offset_count[offset] != 0) begin
          $display("OFFSET word %0d cycles after the strobe: %0d symbols", offset, offset_count[offset]);
        end
        if (offset > 3 && offset_count[offset] != 0) begin
          fail($sformatf("a word reached the FIFO output %0d cycles after its strobe", offset));
        end
      end
    end
    if (errors != 0) begin
      $fatal(1, "FRONT FAIL with %0d errors", errors);
    end
    $display("FRONT PASS");
    $finish;
  end

endmodule
