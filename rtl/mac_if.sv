// MAC interface. Words, valid and the symbol strobe are captured on mac_clk at
// the pins and written into a 16-entry asynchronous FIFO with Gray pointers;
// an entry holds a word, an end-of-symbol marker, or both. The strobe and the
// overflow event cross to core_clk on toggle synchronizers of their own, so
// the strobe never waits behind words. The MAC side accepts nothing until it
// has seen the core side out of reset, and mac_buf_free is high only while
// the core side is ready and the FIFO can take the words the MAC may still
// send after the flag falls.
module mac_if (
  input  logic clk,
  input  logic mac_clk_g,
  input  logic rst_core_n,
  input  logic rst_macif_core_n,
  input  logic rst_macif_mac_n,
  input  logic scan_en,
  input  logic [15:0] mac_data,
  input  logic mac_valid,
  input  logic mac_sym_start,
  output logic mac_buf_free,
  input  logic buf_ready,
  output logic fifo_empty,
  input  logic fifo_pop,
  output logic [15:0] fifo_word,
  output logic fifo_has_word,
  output logic fifo_end,
  output logic strobe,
  output logic ev_overflow
);

  localparam int unsigned DEPTH = 16;

  // Free entries at which mac_buf_free falls: the word in the capture
  // register and the six that the MAC may still send after the fall
  localparam int unsigned FREE_LIMIT = 7;
  localparam int unsigned USED_LIMIT = DEPTH - FREE_LIMIT - 1;

  logic [17:0] storage [DEPTH];
  logic [4:0] read_gray;
  logic [4:0] write_gray;

  // Core side status toward the MAC side
  logic core_up;
  logic ready_core;
  logic accepting;
  logic ready_sync;

  always_ff @(posedge clk or negedge rst_macif_core_n) begin
    if (!rst_macif_core_n) begin
      core_up <= 1'b0;
      ready_core <= 1'b0;
    end else begin
      core_up <= 1'b1;
      ready_core <= buf_ready;
    end
  end

  sync_bit u_core_up_sync (
    .clk   (mac_clk_g),
    .rst_n (rst_macif_mac_n),
    .d     (core_up),
    .q     (accepting)
  );

  sync_bit u_ready_sync (
    .clk   (mac_clk_g),
    .rst_n (rst_macif_mac_n),
    .d     (ready_core),
    .q     (ready_sync)
  );

  // Input capture
  logic [15:0] capture_data;
  logic capture_valid;
  logic capture_start;
  logic strobe_toggle;

  always_ff @(posedge mac_clk_g) begin
    capture_data <= mac_data;
  end

  always_ff @(posedge mac_clk_g or negedge rst_macif_mac_n) begin
    if (!rst_macif_mac_n) begin
      capture_valid <= 1'b0;
      capture_start <= 1'b0;
      strobe_toggle <= 1'b0;
    end else begin
      capture_valid <= mac_valid & accepting;
      capture_start <= mac_sym_start & accepting;
      strobe_toggle <= strobe_toggle ^ (mac_sym_start & accepting);
    end
  end

  // Write pointer
  logic [4:0] write_pointer;
  logic [4:0] write_pointer_next;
  logic [4:0] read_gray_sync;
  logic [4:0] read_pointer_sync;
  logic [4:0] used;
  logic entry_request;
  logic full;
  logic write_enable;

  for (genvar index = 0; index < 5; index++) begin : g_read_gray_sync
    sync_bit u_sync (
      .clk   (mac_clk_g),
      .rst_n (rst_macif_mac_n),
      .d     (read_gray[index]),
      .q     (read_gray_sync[index])
    );
  end

  for (genvar index = 0; index < 5; index++) begin : g_read_pointer_sync
    assign read_pointer_sync[index] = ^(read_gray_sync >> index);
  end

  assign entry_request = capture_valid | capture_start;
  assign used = write_pointer - read_pointer_sync;
  assign full = used[4];
  assign write_enable = entry_request & ~full;
  assign write_pointer_next = write_pointer + 5'd1;

  always_ff @(posedge mac_clk_g or negedge rst_macif_mac_n) begin
    if (!rst_macif_mac_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // Storage, one gated clock per entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;
    logic [17:0] value;

    clock_gate u_gate (
      .clk         (mac_clk_g),
      .enable      (write_enable && (write_pointer[3:0] == entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= {capture_valid, capture_start, capture_data};
    end

    assign storage[entry] = value;
  end

  // Free flag and overflow
  logic lost;
  logic lost_previous;
  logic overflow_toggle;

  assign lost = entry_request & full;

  always_ff @(posedge mac_clk_g or negedge rst_macif_mac_n) begin
    if (!rst_macif_mac_n) begin
      mac_buf_free <= 1'b0;
      lost_previous <= 1'b0;
      overflow_toggle <= 1'b0;
    end else begin
      mac_buf_free <= accepting & ready_sync & ((used + 5'(entry_request)) <= 5'(USED_LIMIT));
      lost_previous <= lost;
      // One toggle per run of lost entries, so that every toggle level lasts
      // at least two mac_clk cycles and the core cannot miss it
      overflow_toggle <= overflow_toggle ^ (lost & ~lost_previous);
    end
  end

  // Read pointer
  logic [4:0] read_pointer;
  logic [4:0] read_pointer_next;
  logic [4:0] write_gray_sync;
  logic output_valid;
  logic load;

  for (genvar index = 0; index < 5; index++) begin : g_write_gray_sync
    sync_bit u_sync (
      .clk   (clk),
      .rst_n (rst_macif_core_n),
      .d     (write_gray[index]),
      .q     (write_gray_sync[index])
    );
  end

  assign load = (read_gray != write_gray_sync) && (!output_valid || fifo_pop);
  assign read_pointer_next = read_pointer + 5'd1;

  always_ff @(posedge clk or negedge rst_macif_core_n) begin
    if (!rst_macif_core_n) begin
      read_pointer <= '0;
      read_gray <= '0;
      output_valid <= 1'b0;
      fifo_has_word <= 1'b0;
      fifo_end <= 1'b0;
    end else if (load) begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      output_valid <= 1'b1;
      fifo_has_word <= storage[read_pointer[3:0]][17];
      fifo_end <= storage[read_pointer[3:0]][16];
    end else if (fifo_pop) begin
      output_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      fifo_word <= storage[read_pointer[3:0]][15:0];
    end
  end

  assign fifo_empty = ~output_valid;

  // Strobe and overflow toward the core
  mac_if_toggle_receiver u_strobe_receiver (
    .clk    (clk),
    .rst_n  (rst_core_n),
    .enable (core_up),
    .toggle (strobe_toggle),
    .pulse  (strobe)
  );

  mac_if_toggle_receiver u_overflow_receiver (
    .clk    (clk),
    .rst_n  (rst_core_n),
    .enable (core_up),
    .toggle (overflow_toggle),
    .pulse  (ev_overflow)
  );

endmodule
