// SPI registers and memory access. The shift logic hands each header, write
// item and loaded read item over with a toggle; the core takes it two cycles
// later and holds the transfer's command and address. A read fetches its
// first item from the header and the next one whenever an item is loaded,
// so the data always waits for the shift logic in read_data. Memories are
// reached over the memory bus, only while the transmitter is idle.
module spi_regs (
  input  logic clk,
  input  logic rst_core_n,
  input  logic rst_dp_n,
  input  logic rst_n,
  input  logic spi_sclk_g,
  input  logic rst_spi_transfer_n,
  input  logic spi_mosi,
  output logic spi_miso,
  input  logic units_idle,
  input  logic ev_short,
  input  logic ev_long,
  input  logic ev_dropped,
  input  logic ev_overflow,
  input  logic sym_started,
  input  logic dp_reset_busy,
  input  logic mac_reset_busy,
  output logic dp_reset_start,
  output logic mac_reset_start,
  output logic cfg_run,
  output logic cfg_port_a_en,
  output logic cfg_port_b_en,
  output logic [10:0] cfg_guard,
  output logic [7:0] cfg_beta,
  output logic [3:0] mem_sel,
  output logic [9:0] mem_addr,
  output logic mem_wr,
  output logic mem_rd,
  output logic [63:0] mem_wdata,
  output logic [63:0] mem_wmask,
  input  logic mem_rvalid,
  input  logic [63:0] mem_rdata,
  output logic irq
);

  localparam logic [1:0] KIND_HEADER = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_LOADED = 2'd2;

  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] COMMAND_READ = 8'h03;

  localparam logic [31:0] ID_VALUE = 32'h43545831;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_GUARD = 8'h02;
  localparam logic [7:0] REG_STATUS = 8'h03;
  localparam logic [7:0] REG_IRQ_EN = 8'h04;
  localparam logic [7:0] REG_SYMBOLS = 8'h05;

  localparam logic [3:0] REGION_REGISTERS = 4'd0;
  localparam logic [3:0] REGION_TABLE = 4'd1;
  localparam logic [3:0] REGION_LAST_MEMORY = 4'd12;

  // Shift logic
  logic [31:0] read_data;
  logic item_toggle;
  logic [1:0] held_kind;
  logic [31:0] held_data;

  spi_shift u_shift (
    .sclk           (spi_sclk_g),
    .rst_n          (rst_n),
    .rst_transfer_n (rst_spi_transfer_n),
    .mosi           (spi_mosi),
    .miso           (spi_miso),
    .read_data      (read_data),
    .item_toggle    (item_toggle),
    .item_kind      (held_kind),
    .item_data      (held_data)
  );

  // Item hand-over
  logic toggle_sync;
  logic toggle_seen;
  logic item_valid;
  logic [1:0] item_kind;
  logic [31:0] item_data;

  sync_bit u_toggle_sync (
    .clk   (clk),
    .rst_n (rst_core_n),
    .d     (item_toggle),
    .q     (toggle_sync)
  );

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      toggle_seen <= 1'b0;
      item_valid <= 1'b0;
      item_kind <= KIND_HEADER;
    end else begin
      toggle_seen <= toggle_sync;
      item_valid <= toggle_sync ^ toggle_seen;
      if (toggle_sync ^ toggle_seen) begin
        item_kind <= held_kind;
      end
    end
  end

  // The held item is stable for many core cycles once its toggle is seen
  always_ff @(posedge clk) begin
    if (toggle_sync ^ toggle_seen) begin
      item_data <= held_data;
    end
  end

  // Transfer state
  logic transfer_read;
  logic transfer_write;
  logic [15:0] address;
  logic do_fetch;
  logic do_write;
  logic [31:0] write_data;
  logic fetch_refused;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      transfer_read <= 1'b0;
      transfer_write <= 1'b0;
      address <= '0;
      do_fetch <= 1'b0;
      do_write <= 1'b0;
    end else begin
      do_fetch <= 1'b0;
      do_write <= 1'b0;

      if (item_valid && item_kind == KIND_HEADER) begin
        transfer_read <= (item_data[23:16] == COMMAND_READ);
        transfer_write <= (item_data[23:16] == COMMAND_WRITE);
        address <= item_data[15:0];
        do_fetch <= (item_data[23:16] == COMMAND_READ);
      end else if (item_valid && item_kind == KIND_WRITE && transfer_write) begin
        do_write <= 1'b1;
      end else if (item_valid && item_kind == KIND_LOADED && transfer_read) begin
        address[11:0] <= address[11:0] + 12'd1;
        do_fetch <= 1'b1;
      end

      // Items go to consecutive addresses within the region
      if (do_write) begin
        address[11:0] <= address[11:0] + 12'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (item_valid && item_kind == KIND_WRITE) begin
      write_data <= item_data;
    end
  end

  // Address decode
  logic [3:0] region;
  logic [7:0] register_number;
  logic is_register;
  logic is_memory;
  logic is_table;
  logic [10:0] carrier;
  logic [10:0] table_u;
  logic table_high;
  logic table_valid;
  logic [9:0] table_row;
  logic [9:0] word_address;
  logic word_high;

  assign region = address[15:12];
  assign register_number = address[7:0];
  assign is_register = (region == REGION_REGISTERS);
  assign is_table = (region == REGION_TABLE);
  assign is_memory = (region != REGION_REGISTERS) && (region <= REGION_LAST_MEMORY);
  assign word_address = address[10:1];
  assign word_high = address[0];

  // Carrier c sits in the row of u = min(c, 2048 - c), in the high half for
  // c above 1024; carrier 1024 is the low half of row 0
  assign carrier = address[10:0];
  assign table_u = carrier[10] ? 11'(12'd2048 - 12'(carrier)) : carrier;
  assign table_high = carrier[10] && (carrier[9:0] != 10'd0);
  assign table_valid = (carrier != 11'd0);

  // Row 2^(9-t) + (u >> (t+1)), with t the trailing zeros of u
  always_comb begin
    table_row = '0;
    for (int position = 9; position >= 0; position--) begin
      if (table_u[position]) begin
        table_row = (10'd1 << (9 - position)) | 10'(table_u[9:0] >> (position + 1));
      end
    end
  end

  // Registers
  logic [2:0] window_code;
  logic [5:1] status;
  logic [5:1] irq_enable;
  logic [31:0] symbols;
  logic idle;
  logic set_refused;

  // The units read as idle while a datapath reset holds them, but nobody
  // serves the memory bus then, so we count the reset as busy
  assign idle = ~cfg_run & units_idle & ~dp_reset_busy;

  // GUARD check
  logic [10:0] new_guard;
  logic [2:0] new_code;
  logic [8:0] new_beta_twice;
  logic guard_acceptable;

  assign new_guard = write_data[10:0];
  assign new_code = write_data[18:16];

  always_comb begin
    case (new_code)
      3'd0: new_beta_twice = 9'd0;
      3'd1: new_beta_twice = 9'd16;
      3'd2: new_beta_twice = 9'd32;
      3'd3: new_beta_twice = 9'd64;
      3'd4: new_beta_twice = 9'd128;
      default: new_beta_twice = 9'd256;
    endcase
  end

  assign guard_acceptable = idle
                         && (new_guard[4:0] == 5'd0)
                         && (new_guard >= 11'd32)
                         && (new_guard <= 11'd1024)
                         && (new_code <= 3'd5)
                         && (11'(new_beta_twice) <= new_guard);

  always_comb begin
    case (window_code)
      3'd1: cfg_beta = 8'd8;
      3'd2: cfg_beta = 8'd16;
      3'd3: cfg_beta = 8'd32;
      3'd4: cfg_beta = 8'd64;
      3'd5: cfg_beta = 8'd128;
      default: cfg_beta = 8'd0;
    endcase
  end

  // Register writes
  logic write_register;

  assign write_register = do_write && is_register;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg_run <= 1'b0;
      cfg_port_a_en <= 1'b0;
      cfg_port_b_en <= 1'b0;
      cfg_guard <= 11'd32;
      window_code <= 3'd0;
      irq_enable <= '0;
      dp_reset_start <= 1'b0;
      mac_reset_start <= 1'b0;
    end else begin
      dp_reset_start <= write_register && (register_number == REG_CTRL) && write_data[8];
      mac_reset_start <= write_register && (register_number == REG_CTRL) && write_data[9];

      if (write_register && register_number == REG_CTRL) begin
        cfg_run <= write_data[0];
        cfg_port_a_en <= write_data[1];
        cfg_port_b_en <= write_data[2];
      end

      if (write_register && register_number == REG_GUARD && guard_acceptable) begin
        cfg_guard <= new_guard;
        window_code <= new_code;
      end

      if (write_register && register_number == REG_IRQ_EN) begin
        irq_enable <= write_data[5:1];
      end
    end
  end

  // Status, events win over a clear in the same cycle
  logic [5:1] status_events;
  logic [5:1] status_clear;

  assign status_events = {ev_overflow, ev_dropped, ev_long, ev_short, set_refused};
  assign status_clear = (write_register && register_number == REG_STATUS) ? write_data[5:1] : 5'd0;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      status <= '0;
      irq <= 1'b0;
    end else begin
      status <= (status & ~status_clear) | status_events;
      irq <= |(status & irq_enable);
    end
  end

  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      symbols <= '0;
    end else if (sym_started) begin
      symbols <= symbols + 32'd1;
    end
  end

  // Refusals: memory accesses and GUARD writes outside idle, bad GUARD values,
  // and a refused read once its item is loaded for output
  logic loaded_item;

  assign loaded_item = item_valid && item_kind == KIND_LOADED && transfer_read;

  assign set_refused = (write_register && register_number == REG_GUARD && !guard_acceptable)
                    || (do_write && is_memory && !idle)
                    || (loaded_item && fetch_refused);

  // Register read value
  logic [31:0] register_value;

  always_comb begin
    case (register_number)
      REG_ID: register_value = ID_VALUE;
      REG_CTRL: register_value = {22'd0, mac_reset_busy, dp_reset_busy, 5'd0, cfg_port_b_en, cfg_port_a_en, cfg_run};
      REG_GUARD: register_value = {13'd0, window_code, 5'd0, cfg_guard};
      REG_STATUS: register_value = {26'd0, status, idle};
      REG_IRQ_EN: register_value = {26'd0, irq_enable, 1'b0};
      REG_SYMBOLS: register_value = symbols;
      default: register_value = '0;
    endcase
  end

  // Memory bus
  logic memory_access;
  logic read_pending;
  logic read_table;
  logic read_high;

  assign memory_access = is_memory && idle && (!is_table || table_valid);

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      mem_wr <= 1'b0;
      mem_rd <= 1'b0;
      read_pending <= 1'b0;
      read_table <= 1'b0;
      read_high <= 1'b0;
      fetch_refused <= 1'b0;
      read_data <= '0;
    end else begin
      mem_wr <= do_write && memory_access;
      mem_rd <= do_fetch && memory_access;

      if (do_fetch) begin
        read_pending <= memory_access;
        read_table <= is_table;
        read_high <= is_table ? table_high : word_high;
        fetch_refused <= is_memory && !idle;
        read_data <= is_register ? register_value : 32'd0;
      end else if (read_pending && mem_rvalid) begin
        read_pending <= 1'b0;
        if (read_table) begin
          read_data <= {16'd0, read_high ? mem_rdata[31:16] : mem_rdata[15:0]};
        end else begin
          read_data <= read_high ? mem_rdata[63:32] : mem_rdata[31:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (do_fetch || do_write) begin
      mem_sel <= region;
      mem_addr <= is_table ? table_row : word_address;
      mem_wdata <= is_table ? {4{write_data[15:0]}} : {2{write_data}};
      if (is_table) begin
        mem_wmask <= table_high ? 64'h0000_0000_FFFF_0000 : 64'h0000_0000_0000_FFFF;
      end else begin
        mem_wmask <= word_high ? 64'hFFFF_FFFF_0000_0000 : 64'h0000_0000_FFFF_FFFF;
      end
    end
  end

endmodule
