// Feed of the data path. It owns the carrier table and both carrier buffers,
// reads one table row and one buffer row on every even cycle of a symbol, and
// turns each row pair into the two IFFT points 2j and 2j + 1 of pair j, with
// pseudo-random BPSK for unloaded streams and zero for notched ones. The
// unpacker has the odd cycles of the same memories, and the SPI bus reaches
// them while the transmitter is idle.
module feed (
  input  logic clk,
  input  logic rst_dp_n,
  input  logic rst_macif_core_n,
  input  logic scan_en,
  input  logic cfg_run,
  input  logic [10:0] cfg_guard,
  input  logic [7:0] cfg_beta,
  input  logic strobe,
  output logic phase,
  output logic sym_started,
  output logic ev_dropped,
  output logic idle,

  // Unpacker access on odd cycles
  output logic restart_pending,
  output logic [5:0] release_index,
  input  logic unpacker_active,
  input  logic [5:0] unpacker_symbol,
  output logic strobe_arrived,
  output logic symbol_dropped,
  input  logic table_read,
  input  logic [9:0] table_read_row,
  output logic [31:0] table_rdata,
  input  logic carrier_load,
  input  logic carrier_buffer,
  input  logic carrier_high,
  input  logic [31:0] carrier_data,
  input  logic [3:0] carrier_mask,
  input  logic row_write,
  input  logic [9:0] row_write_row,

  // Memory bus
  input  logic [3:0] mem_sel,
  input  logic [9:0] mem_addr,
  input  logic mem_wr,
  input  logic mem_rd,
  input  logic [63:0] mem_wdata,
  input  logic [63:0] mem_wmask,
  output logic mem_rvalid,
  output logic [63:0] mem_rdata,

  // Points toward the precoder
  output logic point_valid,
  output logic point_first,
  output logic [11:0] point,
  output logic point_conj,
  output logic point_zero,
  output logic [7:0] point_index,
  output logic [7:0] s0_re,
  output logic [7:0] s0_im,
  output logic [7:0] s1_re,
  output logic [7:0] s1_im
);

  localparam logic [3:0] MEMORY_TABLE = 4'd1;
  localparam logic [3:0] MEMORY_BUFFER0 = 4'd3;
  localparam logic [3:0] MEMORY_BUFFER1 = 4'd4;

  // Phase
  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // Scheduler
  logic reading;
  logic [10:0] pair;
  logic reading_buffer;
  logic [7:0] symbol_number;
  logic scheduler_busy;

  feed_scheduler u_scheduler (
    .clk             (clk),
    .rst_dp_n        (rst_dp_n),
    .rst_macif_core_n(rst_macif_core_n),
    .cfg_run         (cfg_run),
    .cfg_guard       (cfg_guard),
    .cfg_beta        (cfg_beta),
    .strobe          (strobe),
    .phase           (phase),
    .unpacker_active (unpacker_active),
    .unpacker_symbol (unpacker_symbol),
    .strobe_arrived  (strobe_arrived),
    .symbol_dropped  (symbol_dropped),
    .reading         (reading),
    .pair            (pair),
    .reading_buffer  (reading_buffer),
    .symbol_number   (symbol_number),
    .sym_started     (sym_started),
    .ev_dropped      (ev_dropped),
    .restart_pending (restart_pending),
    .release_index   (release_index),
    .busy            (scheduler_busy)
  );

  // Row of the current pair
  logic [10:0] pair_point;
  logic [10:0] pair_carrier;
  logic [9:0] pair_row;
  logic feed_request;

  always_comb begin
    for (int bit_index = 0; bit_index < 11; bit_index++) begin
      pair_point[bit_index] = pair[10 - bit_index];
    end
  end

  assign pair_carrier = (pair_point > 11'd1024) ? 11'(12'd2048 - 12'(pair_point)) : pair_point;

  feed_row_address u_row_address (
    .carrier (pair_carrier),
    .row     (pair_row)
  );

  // Pair 0 holds points 0 and 2048, which read nothing
  assign feed_request = reading && !phase && (pair != '0);

  // Memory bus decode
  logic spi_access;
  logic spi_table;
  logic spi_buffer0;
  logic spi_buffer1;
  logic [7:0] spi_byte_mask;

  assign spi_access = mem_wr || mem_rd;
  assign spi_table = spi_access && (mem_sel == MEMORY_TABLE);
  assign spi_buffer0 = spi_access && (mem_sel == MEMORY_BUFFER0);
  assign spi_buffer1 = spi_access && (mem_sel == MEMORY_BUFFER1);

  always_comb begin
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      spi_byte_mask[byte_index] = mem_wmask[8 * byte_index];
    end
  end

  // Carrier table port
  logic table_request;
  logic table_enable;
  logic table_write;
  logic table_read_done;
  logic [9:0] table_addr;
  logic [31:0] table_wdata;
  logic [3:0] table_byte_mask;
  logic [31:0] table_bit_mask;
  logic [31:0] table_dout;
  logic table_addr_clk;
  logic table_data_clk;
  logic table_out_clk;

  assign table_request = spi_table || feed_request || table_read;

  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      table_enable <= 1'b0;
      table_write <= 1'b0;
      table_read_done <= 1'b0;
    end else begin
      table_enable <= table_request;
      table_write <= spi_table && mem_wr;
      table_read_done <= table_enable && !table_write;
    end
  end

  clock_gate u_table_addr_gate (
    .clk         (clk),
    .enable      (table_request),
    .test_enable (scan_en),
    .gated_clk   (table_addr_clk)
  );

  always_ff @(posedge table_addr_clk) begin
    if (spi_table) begin
      table_addr <= mem_addr;
    end else if (feed_request) begin
      table_addr <= pair_row;
    end else begin
      table_addr <= table_read_row;
    end
  end

  clock_gate u_table_data_gate (
    .clk         (clk),
    .enable      (spi_table && mem_wr),
    .test_enable (scan_en),
    .gated_clk   (table_data_clk)
  );

  always_ff @(posedge table_data_clk) begin
    table_wdata <= mem_wdata[31:0];
    table_byte_mask <= spi_byte_mask[3:0];
  end

  always_comb begin
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      table_bit_mask[bit_index] = table_byte_mask[bit_index / 8];
    end
  end

  sram_1p_1024x32 u_carrier_table (
    .clk    (clk),
    .enable (table_enable),
    .write  (table_write),
    .addr   (table_addr),
    .wdata  (table_wdata),
    .wmask  (table_bit_mask),
    .rdata  (table_dout)
  );

  clock_gate u_table_out_gate (
    .clk         (clk),
    .enable      (table_read_done),
    .test_enable (scan_en),
    .gated_clk   (table_out_clk)
  );

  always_ff @(posedge table_out_clk) begin
    table_rdata <= table_dout;
  end

  // Carrier buffer ports
  logic [1:0] spi_buffer;
  logic [1:0] buffer_request;
  logic [1:0] buffer_read;
  logic [1:0] buffer_row_write;
  logic [1:0] buffer_load;
  logic [1:0] buffer_spi_write;
  logic [1:0] buffer_enable;
  logic [1:0] buffer_write;
  logic [1:0] buffer_read_done;
  logic [63:0] buffer_rdata [2];
  logic [9:0] buffer_addr [2];
  logic [63:0] buffer_wdata [2];
  logic [63:0] buffer_wmask [2];
  logic [63:0] buffer_dout [2];

  assign spi_buffer = {spi_buffer1, spi_buffer0};

  for (genvar index = 0; index < 2; index++) begin : g_buffer
    logic [9:0] addr;
    logic [63:0] wdata;
    logic [7:0] byte_mask;
    logic [63:0] bit_mask;
    logic [63:0] dout;
    logic [63:0] rdata;
    logic addr_clk;
    logic data_clk;
    logic out_clk;

    assign buffer_read[index] = feed_request && (reading_buffer == index);
    assign buffer_row_write[index] = row_write && (carrier_buffer == index);
    assign buffer_load[index] = carrier_load && (carrier_buffer == index);
    assign buffer_spi_write[index] = spi_buffer[index] && mem_wr;
    assign buffer_request[index] = spi_buffer[index] || buffer_read[index] || buffer_row_write[index];

    always_ff @(posedge clk or negedge rst_dp_n) begin
      if (!rst_dp_n) begin
        buffer_enable[index] <= 1'b0;
        buffer_write[index] <= 1'b0;
        buffer_read_done[index] <= 1'b0;
      end else begin
        buffer_enable[index] <= buffer_request[index];
        buffer_write[index] <= buffer_spi_write[index] || buffer_row_write[index];
        buffer_read_done[index] <= buffer_enable[index] && !buffer_write[index];
      end
    end

    clock_gate u_addr_gate (
      .clk         (clk),
      .enable      (buffer_request[index]),
      .test_enable (scan_en),
      .gated_clk   (addr_clk)
    );

    always_ff @(posedge addr_clk) begin
      if (spi_buffer[index]) begin
        addr <= mem_addr;
      end else if (buffer_read[index]) begin
        addr <= pair_row;
      end else begin
        addr <= row_write_row;
      end
    end

    // The unpacker fills the two halves of a row on separate cycles and
    // writes the row with the second
    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (buffer_spi_write[index] || buffer_load[index]),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      if (buffer_spi_write[index]) begin
        wdata <= mem_wdata;
        byte_mask <= spi_byte_mask;
      end else if (carrier_high) begin
        wdata[63:32] <= carrier_data;
        byte_mask[7:4] <= carrier_mask;
      end else begin
        wdata[31:0] <= carrier_data;
        byte_mask[3:0] <= carrier_mask;
      end
    end

    always_comb begin
      for (int bit_index = 0; bit_index < 64; bit_index++) begin
        bit_mask[bit_index] = byte_mask[bit_index / 8];
      end
    end

    assign buffer_addr[index] = addr;
    assign buffer_wdata[index] = wdata;
    assign buffer_wmask[index] = bit_mask;
    assign dout = buffer_dout[index];

    clock_gate u_out_gate (
      .clk         (clk),
      .enable      (buffer_read_done[index]),
      .test_enable (scan_en),
      .gated_clk   (out_clk)
    );

    always_ff @(posedge out_clk) begin
      rdata <= dout;
    end

    assign buffer_rdata[index] = rdata;
  end

  // The macros stand outside the loop to keep the plan's instance names
  sram_1p_1024x64 u_carrier_buf0 (
    .clk    (clk),
    .enable (buffer_enable[0]),
    .write  (buffer_write[0]),
    .addr   (buffer_addr[0]),
    .wdata  (buffer_wdata[0]),
    .wmask  (buffer_wmask[0]),
    .rdata  (buffer_dout[0])
  );

  sram_1p_1024x64 u_carrier_buf1 (
    .clk    (clk),
    .enable (buffer_enable[1]),
    .write  (buffer_write[1]),
    .addr   (buffer_addr[1]),
    .wdata  (buffer_wdata[1]),
    .wmask  (buffer_wmask[1]),
    .rdata  (buffer_dout[1])
  );

  // SPI read answers
  logic [2:0] spi_read_delay;
  logic [3:0] spi_read_memory [3];

  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      spi_read_delay <= '0;
    end else begin
      spi_read_delay <= {spi_read_delay[1:0], mem_rd && (spi_table || spi_buffer0 || spi_buffer1)};
    end
  end

  always_ff @(posedge clk) begin
    spi_read_memory[0] <= mem_sel;
    spi_read_memory[1] <= spi_read_memory[0];
    spi_read_memory[2] <= spi_read_memory[1];
  end

  assign mem_rvalid = spi_read_delay[2];

  always_comb begin
    mem_rdata = '0;
    if (spi_read_delay[2]) begin
      case (spi_read_memory[2])
        MEMORY_TABLE: mem_rdata = {32'd0, table_rdata};
        MEMORY_BUFFER0: mem_rdata = buffer_rdata[0];
        default: mem_rdata = buffer_rdata[1];
      endcase
    end
  end

  // Point pipeline, position i of a symbol in stage 0 at cycle 2j + phase
  logic [11:0] position;
  logic [3:1] stage_valid;
  logic [11:0] stage_position [3:1];
  logic point_clk;
  logic pipeline_active;

  assign position = {pair, phase};
  assign pipeline_active = reading || (|stage_valid);

  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      stage_valid <= '0;
      point_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[2:1], reading};
      point_valid <= stage_valid[3];
    end
  end

  clock_gate u_point_gate (
    .clk         (clk),
    .enable      (pipeline_active),
    .test_enable (scan_en),
    .gated_clk   (point_clk)
  );

  always_ff @(posedge point_clk) begin
    stage_position[1] <= position;
    stage_position[2] <= stage_position[1];
    stage_position[3] <= stage_position[2];
  end

  // Point and carrier of a position
  logic [11:0] position_point;
  logic [11:0] position_carrier;
  logic [11:0] stage_point [3:2];
  logic [11:0] stage_carrier [3:2];

  always_comb begin
    for (int bit_index = 0; bit_index < 12; bit_index++) begin
      position_point[bit_index] = position[11 - bit_index];
      stage_point[2][bit_index] = stage_position[2][11 - bit_index];
      stage_point[3][bit_index] = stage_position[3][11 - bit_index];
    end
  end

  assign position_carrier = position_point[11] ? 12'(13'd4096 - 13'(position_point)) : position_point;
  assign stage_carrier[2] = stage_point[2][11] ? 12'(13'd4096 - 13'(stage_point[2])) : stage_point[2];
  assign stage_carrier[3] = stage_point[3][11] ? 12'(13'd4096 - 13'(stage_point[3])) : stage_point[3];

  // BPSK signs, ready in stage 3
  logic negative0;
  logic negative1;

  bpsk_sign u_bpsk (
    .clk       (point_clk),
    .symbol    (symbol_number),
    .carrier   (position_carrier[10:0]),
    .negative0 (negative0),
    .negative1 (negative1)
  );

  // Row halves; the second point of a pair takes its half from a copy made
  // while the row is at the memory outputs
  logic [63:0] row_buffer;
  logic stage2_high;
  logic stage3_high;
  logic [15:0] held_entry;
  logic [31:0] held_values;
  logic [15:0] entry;
  logic [31:0] values;

  assign row_buffer = reading_buffer ? buffer_rdata[1] : buffer_rdata[0];
  assign stage2_high = stage_carrier[2] > 12'd1024;
  assign stage3_high = stage_carrier[3] > 12'd1024;

  always_ff @(posedge point_clk) begin
    if (!stage_position[3][0]) begin
      held_entry <= stage2_high ? table_rdata[31:16] : table_rdata[15:0];
      held_values <= stage2_high ? row_buffer[63:32] : row_buffer[31:0];
    end
  end

  always_comb begin
    if (stage_position[3][0]) begin
      entry = held_entry;
      values = held_values;
    end else begin
      entry = stage3_high ? table_rdata[31:16] : table_rdata[15:0];
      values = stage3_high ? row_buffer[63:32] : row_buffer[31:0];
    end
  end

  // Stream values
  logic [3:0] code0;
  logic [3:0] code1;
  logic loaded0;
  logic loaded1;
  logic [7:0] bpsk0;
  logic [7:0] bpsk1;

  assign code0 = entry[11:8];
  assign code1 = entry[15:12];
  assign loaded0 = (code0 != 4'd0) && (code0 <= 4'd12);
  assign loaded1 = (code1 != 4'd0) && (code1 <= 4'd12);
  assign bpsk0 = negative0 ? -8'sd64 : 8'sd64;
  assign bpsk1 = negative1 ? -8'sd64 : 8'sd64;

  always_ff @(posedge point_clk) begin
    point_first <= (stage_position[3] == '0);
    point <= stage_point[3];
    point_conj <= stage_point[3] > 12'd2048;
    point_zero <= (stage_point[3][10:0] == '0);
    point_index <= entry[7:0];
    if (loaded0) begin
      s0_re <= values[7:0];
      s0_im <= values[15:8];
    end else begin
      s0_re <= (code0 == 4'd0) ? bpsk0 : 8'd0;
      s0_im <= 8'd0;
    end
    if (loaded1) begin
      s1_re <= values[23:16];
      s1_im <= values[31:24];
    end else begin
      s1_re <= (code1 == 4'd0) ? bpsk1 : 8'd0;
      s1_im <= 8'd0;
    end
  end

  assign idle = !scheduler_busy && !pipeline_active && !point_valid;

endmodule
