// Symbol scheduler of the feed. A strobe starts a new burst a fixed delay
// after it arrives, on an even cycle, or waits one deep for the grid point
// T = 4096 + G - beta cycles after the running symbol's start, and a strobe
// that finds the queue taken is dropped. Each strobe takes the next symbol
// index, whose low bit names its carrier buffer, and the oldest index still
// held and a drop flag per index tell the unpacker which buffer it may fill
// and which symbols to pass over.
module feed_scheduler (
  input  logic clk,
  input  logic rst_dp_n,
  input  logic rst_macif_core_n,
  input  logic cfg_run,
  input  logic [10:0] cfg_guard,
  input  logic [7:0] cfg_beta,
  input  logic strobe,
  input  logic phase,
  input  logic unpacker_active,
  input  logic [5:0] unpacker_symbol,
  output logic strobe_arrived,
  output logic symbol_dropped,
  output logic reading,
  output logic [10:0] pair,
  output logic reading_buffer,
  output logic [7:0] symbol_number,
  output logic sym_started,
  output logic ev_dropped,
  output logic restart_pending,
  output logic [5:0] release_index,
  output logic busy
);

  // A symbol starts on the first even cycle at or after strobe + 4. The MAC
  // interface may show the last word at the FIFO output up to three cycles
  // after the strobe, and the unpacker then needs until start + 1 to write
  // row 0, which the feed reads at start + 2.
  localparam int unsigned START_DELAY = 3;

  localparam logic [10:0] LAST_PAIR = 11'd2047;

  // Strobe delay
  logic [START_DELAY-1:0] strobe_delay;
  logic arrival;

  always_ff @(posedge clk or negedge rst_macif_core_n) begin
    if (!rst_macif_core_n) begin
      strobe_delay <= '0;
    end else begin
      strobe_delay <= {strobe_delay[START_DELAY-2:0], strobe};
    end
  end

  assign arrival = strobe_delay[START_DELAY-1];

  // Slot length minus one
  logic [12:0] slot_last;

  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      slot_last <= 13'd4095;
    end else begin
      slot_last <= 13'd4095 + 13'(cfg_guard) - 13'(cfg_beta);
    end
  end

  // Decisions
  logic slot_open;
  logic [12:0] slot_timer;
  logic queued;
  logic grid;
  logic arrival_taken;
  logic arrival_passed;
  logic start;
  logic start_queued;
  logic queue_set;
  logic drop;

  assign grid = slot_open && (slot_timer == slot_last);
  assign arrival_taken = arrival && cfg_run && !restart_pending;
  assign arrival_passed = arrival && !cfg_run && !restart_pending;

  assign start_queued = grid && queued;
  assign start = start_queued || (grid && arrival_taken) || (!slot_open && arrival_taken && phase);
  assign drop = arrival_taken && slot_open && !grid && queued;
  assign queue_set = arrival_taken && (start_queued || (slot_open && !grid && !queued) || (!slot_open && !phase));

  // Slot timer
  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      slot_open <= 1'b0;
      slot_timer <= '0;
    end else if (start) begin
      slot_open <= 1'b1;
      slot_timer <= '0;
    end else if (grid) begin
      slot_open <= 1'b0;
    end else if (!slot_open && arrival_taken) begin
      // A new burst that arrives on an even cycle waits one cycle as if
      // queued, so that its start falls on the odd decision cycle
      slot_open <= 1'b1;
      slot_timer <= slot_last;
    end else if (slot_open) begin
      slot_timer <= slot_timer + 13'd1;
    end
  end

  // Queue and symbol indices
  logic [5:0] next_index;
  logic [5:0] queued_index;
  logic [5:0] reading_index;

  always_ff @(posedge clk or negedge rst_macif_core_n) begin
    if (!rst_macif_core_n) begin
      queued <= 1'b0;
      queued_index <= '0;
    end else begin
      if (queue_set) begin
        queued <= 1'b1;
        queued_index <= next_index;
      end else if (start_queued) begin
        queued <= 1'b0;
      end
    end
  end

  // The strobe count keeps its value through a MAC interface reset, so that
  // a symbol the unpacker still finishes keeps its arrival and drop flag. It
  // counts from 0 again when the restart ends, which the unpacker, inactive
  // by then, follows with its own count one cycle later.
  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      next_index <= '0;
    end else if (restart_pending && !reading && !unpacker_active) begin
      next_index <= '0;
    end else if (arrival_taken || arrival_passed) begin
      next_index <= next_index + 6'd1;
    end
  end

  // Symbols that will not be read, by index modulo 32. The unpacker is never
  // more than 17 symbols behind the strobes (16 FIFO entries and the one it
  // is on), so an entry is not reused before the unpacker has passed it.
  logic [31:0] dropped_flags;
  logic [5:0] unpacker_lag;

  always_ff @(posedge clk) begin
    if (arrival_taken || arrival_passed) begin
      dropped_flags[next_index[4:0]] <= drop || arrival_passed;
    end
  end

  assign unpacker_lag = unpacker_symbol - next_index;
  assign strobe_arrived = unpacker_lag[5];
  assign symbol_dropped = strobe_arrived && dropped_flags[unpacker_symbol[4:0]];

  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      reading_index <= '0;
    end else if (start) begin
      reading_index <= start_queued ? queued_index : next_index;
    end
  end

  assign reading_buffer = reading_index[0];

  always_comb begin
    if (reading) begin
      release_index = reading_index;
    end else if (queued) begin
      release_index = queued_index;
    end else begin
      release_index = next_index;
    end
  end

  // Restart after a MAC interface reset, once the symbol being read and the
  // rows the unpacker still writes are done
  always_ff @(posedge clk or negedge rst_macif_core_n) begin
    if (!rst_macif_core_n) begin
      restart_pending <= 1'b1;
    end else if (!reading && !unpacker_active) begin
      restart_pending <= 1'b0;
    end
  end

  // Reading, one row pair every two cycles from the even cycle after start
  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      reading <= 1'b0;
      pair <= '0;
    end else if (start) begin
      reading <= 1'b1;
      pair <= '0;
    end else if (reading && phase) begin
      if (pair == LAST_PAIR) begin
        reading <= 1'b0;
      end
      pair <= pair + 11'd1;
    end
  end

  // Symbol number and events
  logic [7:0] started_count;

  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      started_count <= '0;
      symbol_number <= '0;
      sym_started <= 1'b0;
      ev_dropped <= 1'b0;
    end else begin
      sym_started <= start;
      ev_dropped <= drop;
      if (start) begin
        started_count <= started_count + 8'd1;
        symbol_number <= started_count;
      end
    end
  end

  assign busy = reading || slot_open || queued || (|strobe_delay);

endmodule
