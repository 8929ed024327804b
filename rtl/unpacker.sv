// Bit unpacker. For each symbol it walks the carrier table in row address
// order, takes the bits of every loaded stream from the MAC words, LSB first,
// and writes the QAM points into the symbol's carrier buffer, at most one row
// every second cycle. A symbol takes its buffer once the feed has released the
// symbol two before it, and ends at the FIFO's end marker, short if the marker
// comes before the walk has its bits and long if words follow the walk. A
// symbol whose strobe was dropped is passed over up to its marker.
module unpacker (
  input  logic clk,
  input  logic rst_dp_n,
  input  logic rst_macif_core_n,
  input  logic scan_en,
  input  logic cfg_run,
  input  logic phase,

  // MAC FIFO
  input  logic fifo_empty,
  output logic fifo_pop,
  input  logic [15:0] fifo_word,
  input  logic fifo_has_word,
  input  logic fifo_end,

  // Buffer release from the feed
  input  logic restart_pending,
  input  logic [5:0] release_index,
  input  logic strobe_arrived,
  input  logic symbol_dropped,
  output logic active,
  output logic [5:0] symbol,

  // Table reads on odd cycles
  output logic table_read,
  output logic [9:0] table_read_row,
  input  logic [31:0] table_rdata,

  // Buffer writes, each carrier into its half and the row on odd cycles
  output logic carrier_load,
  output logic carrier_buffer,
  output logic carrier_high,
  output logic [31:0] carrier_data,
  output logic [3:0] carrier_mask,
  output logic row_write,
  output logic [9:0] row_write_row,

  // Status
  output logic buf_ready,
  output logic ev_short,
  output logic ev_long,
  output logic idle
);

  localparam logic [9:0] LAST_ROW = 10'd1023;
  localparam int unsigned BUFFER_BITS = 40;

  // Symbol and its buffer
  logic [5:0] symbol_lead;
  logic buffer_free;
  logic take;
  logic walk_on;
  logic fed;
  logic restart_seen;
  logic popped;
  logic end_seen;
  logic [2:0] table_pending;
  logic start;
  logic allowed;
  logic held_back;
  logic abandon;
  logic complete;

  // A symbol's buffer is free once the symbol two before it is released
  assign symbol_lead = symbol - release_index;
  assign buffer_free = symbol_lead[5] || (symbol_lead <= 6'd1);
  assign take = !restart_pending && !restart_seen;
  assign allowed = cfg_run || (strobe_arrived && !fifo_empty);
  assign start = !active && take && allowed && (buffer_free || symbol_dropped) && (table_pending == '0);

  // A MAC interface reset empties the FIFO, so a symbol still taking words
  // is given up, while one whose end marker is in finishes its rows, since
  // the feed may be reading them. RUN = 0 stops no symbol that has taken a
  // word, nor one whose strobe has arrived and whose entries wait, because
  // the feed still sends it. Any other symbol gives up its prefetched rows
  // and leaves its words in the FIFO, so that a table write while stopped
  // takes effect.
  assign walk_on = take || end_seen;
  assign held_back = !popped && !allowed;
  assign abandon = active && !end_seen && (!fed || held_back);

  // Table prefetch, three rows ahead at most
  logic [9:0] fetch_row;
  logic fetch_done;
  logic [1:0] queue_count;
  logic [1:0] in_flight;
  logic [15:0] queue [3];
  logic [15:0] landed_bits;
  logic first_row;
  logic push;
  logic shift;

  assign in_flight = 2'(table_pending[0]) + 2'(table_pending[1]) + 2'(table_pending[2]);
  assign table_read = active && walk_on && !symbol_dropped && !fetch_done && phase && (3'(queue_count) + 3'(in_flight) < 3'd3);
  assign table_read_row = fetch_row;
  assign push = table_pending[2] && active && !complete && !abandon;

  // Loading codes to bit counts, zero for unloaded, notched and reserved;
  // row 0 holds carrier 1024 alone, so its high half takes no bits
  always_comb begin
    for (int field = 0; field < 4; field++) begin
      logic [3:0] code;
      code = table_rdata[8 + 4 * (field % 2) + 16 * (field / 2) +: 4];
      landed_bits[4 * field +: 4] = (code <= 4'd12 && !(first_row && field >= 2)) ? code : 4'd0;
    end
  end

  // Walk position and the bit counts of its carrier, kept in a register so
  // that the extraction starts from flip-flops
  logic [9:0] walk_row;
  logic walk_high;
  logic walk_done;
  logic carrier_ready;
  logic [7:0] carrier_bits;
  logic [3:0] bits0;
  logic [3:0] bits1;
  logic [4:0] need;

  assign bits0 = carrier_bits[3:0];
  assign bits1 = carrier_bits[7:4];
  assign need = 5'(bits0) + 5'(bits1);

  // Word intake
  logic [BUFFER_BITS-1:0] bit_buffer;
  logic [5:0] bit_count;
  logic draining;
  logic intake;
  logic word_in;
  logic [5:0] available;
  logic [55:0] combined;

  // While draining, words are popped whether or not they fit, and those that
  // fit go into the bit buffer unused, which keeps the drop flag off the
  // path into the extraction
  assign draining = active && (walk_done || symbol_dropped);
  assign intake = active && take && fed && !end_seen && !held_back && !fifo_empty;
  assign word_in = intake && fifo_has_word && (bit_count <= 6'd24);
  assign fifo_pop = intake && (draining || !fifo_has_word || (bit_count <= 6'd24));
  assign available = bit_count + (word_in ? 6'd16 : 6'd0);
  assign combined = 56'(bit_buffer) | (word_in ? (56'(fifo_word) << bit_count) : 56'd0);

  // Extraction; a high half is taken on an even cycle, so that it lands on
  // an odd cycle together with the row write
  logic extract;
  logic [4:0] consumed;
  logic [11:0] value0;
  logic [11:0] value1;
  logic short_end;

  assign extract = active && walk_on && !walk_done && !symbol_dropped && carrier_ready && (6'(need) <= available) && (!walk_high || !phase);
  assign consumed = extract ? need : 5'd0;
  assign shift = extract && walk_high;
  assign value0 = 12'(combined) & ((12'd1 << bits0) - 12'd1);
  assign value1 = 12'(combined >> bits0) & ((12'd1 << bits1) - 12'd1);

  // A short symbol ends at the first carrier whose bits are missing, and the
  // row of that carrier is not written
  assign short_end = active && !walk_done && !symbol_dropped && end_seen && carrier_ready && (6'(need) > bit_count);
  assign complete = active && ((draining && end_seen) || short_end);

  // Datapath clock
  logic data_clk;
  logic carrier_valid;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (start || active || carrier_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // Input from the FIFO since the symbol began
  always_ff @(posedge clk or negedge rst_macif_core_n) begin
    if (!rst_macif_core_n) begin
      fed <= 1'b0;
    end else if (start) begin
      fed <= 1'b1;
    end
  end

  // Control
  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      restart_seen <= 1'b0;
      symbol <= '0;
      active <= 1'b0;
      popped <= 1'b0;
      table_pending <= '0;
      fetch_row <= '0;
      fetch_done <= 1'b0;
      queue_count <= '0;
      first_row <= 1'b0;
      walk_row <= '0;
      walk_high <= 1'b0;
      walk_done <= 1'b0;
      carrier_ready <= 1'b0;
      bit_count <= '0;
      end_seen <= 1'b0;
    end else begin
      restart_seen <= restart_pending;
      table_pending <= {table_pending[1:0], table_read};

      // Both sides count symbols from 0 again after a MAC interface reset
      if (restart_seen && !restart_pending) begin
        symbol <= '0;
      end

      if (start) begin
        active <= 1'b1;
        popped <= 1'b0;
        fetch_row <= '0;
        fetch_done <= 1'b0;
        queue_count <= '0;
        first_row <= 1'b1;
        walk_row <= '0;
        walk_high <= 1'b0;
        walk_done <= 1'b0;
        carrier_ready <= 1'b0;
        bit_count <= '0;
        end_seen <= 1'b0;
      end else if (complete) begin
        active <= 1'b0;
        symbol <= symbol + 6'd1;
      end else if (abandon) begin
        active <= 1'b0;
      end else begin
        // Prefetch
        if (table_read) begin
          fetch_row <= fetch_row + 10'd1;
          fetch_done <= (fetch_row == LAST_ROW);
        end
        queue_count <= queue_count + 2'(push) - 2'(shift);
        if (push) begin
          first_row <= 1'b0;
        end

        // Walk; the next carrier is the high half of the row, or the low
        // half of the next row once it is in
        if (extract) begin
          walk_high <= !walk_high;
          if (walk_high) begin
            walk_row <= walk_row + 10'd1;
            walk_done <= (walk_row == LAST_ROW);
            carrier_ready <= (queue_count != 2'd1) || push;
          end
        end else if (push) begin
          carrier_ready <= 1'b1;
        end

        // Bits and end marker
        if (fifo_pop) begin
          popped <= 1'b1;
          end_seen <= fifo_end;
        end
        if (!draining) begin
          bit_count <= available - 6'(consumed);
        end
      end
    end
  end

  // Prefetch queue, carrier bit counts and bit buffer
  always_ff @(posedge data_clk) begin
    if (extract && !walk_high) begin
      carrier_bits <= queue[0][15:8];
    end else if (extract) begin
      carrier_bits <= (queue_count != 2'd1) ? queue[1][7:0] : landed_bits[7:0];
    end else if (!carrier_ready) begin
      carrier_bits <= landed_bits[7:0];
    end

    if (shift) begin
      queue[0] <= (push && (queue_count == 2'd1)) ? landed_bits : queue[1];
      queue[1] <= (push && (queue_count == 2'd2)) ? landed_bits : queue[2];
      queue[2] <= landed_bits;
    end else if (push) begin
      queue[queue_count] <= landed_bits;
    end
    // Bits above the count must be zero, because words are ORed in there
    if (start) begin
      bit_buffer <= '0;
    end else begin
      bit_buffer <= BUFFER_BITS'(combined >> consumed);
    end
  end

  // QAM mapping, one carrier a cycle
  logic [7:0] value0_i;
  logic [7:0] value0_q;
  logic [7:0] value1_i;
  logic [7:0] value1_q;
  logic carrier_row_high;
  logic [9:0] carrier_row;
  logic [3:0] carrier_loaded;
  logic carrier_symbol_buffer;
  logic [3:0] low_mask;

  qam_map u_map0 (
    .clk     (data_clk),
    .bits    (bits0),
    .value   (value0),
    .value_i (value0_i),
    .value_q (value0_q)
  );

  qam_map u_map1 (
    .clk     (data_clk),
    .bits    (bits1),
    .value   (value1),
    .value_i (value1_i),
    .value_q (value1_q)
  );

  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      carrier_valid <= 1'b0;
    end else begin
      carrier_valid <= extract;
    end
  end

  always_ff @(posedge data_clk) begin
    carrier_row_high <= walk_high;
    carrier_row <= walk_row;
    carrier_loaded <= {{2{bits1 != '0}}, {2{bits0 != '0}}};
    carrier_symbol_buffer <= symbol[0];
    if (carrier_valid && !carrier_row_high) begin
      low_mask <= carrier_loaded;
    end
  end

  // Landing in the buffer's write registers
  assign carrier_load = carrier_valid;
  assign carrier_buffer = carrier_symbol_buffer;
  assign carrier_high = carrier_row_high;
  assign carrier_data = {value1_q, value1_i, value0_q, value0_i};
  assign carrier_mask = carrier_loaded;
  assign row_write = carrier_valid && carrier_row_high && ((carrier_loaded | low_mask) != '0);
  assign row_write_row = carrier_row;

  // Status
  logic long_seen;
  logic long_found;

  assign long_found = draining && !symbol_dropped && ((bit_count >= 6'd16) || (fifo_pop && fifo_has_word));

  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      long_seen <= 1'b0;
      ev_short <= 1'b0;
      ev_long <= 1'b0;
      buf_ready <= 1'b0;
    end else begin
      ev_short <= short_end;
      ev_long <= long_found && !long_seen;
      if (start) begin
        long_seen <= 1'b0;
      end else if (long_found) begin
        long_seen <= 1'b1;
      end
      buf_ready <= cfg_run && take && (active || buffer_free);
    end
  end

  // Words waiting in the FIFO are part of a symbol too
  assign idle = (table_pending == '0) && !carrier_valid && !active && fifo_empty;

endmodule
