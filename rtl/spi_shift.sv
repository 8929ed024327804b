// SPI mode 0 shift logic on spi_sclk. It cuts a transfer into a 24-bit
// header (command and address), eight dummy bits for a read, and data items
// of 16 or 32 bits. Each completed header or write item, and each read item
// loaded for output, is handed to the core in flip-flops that only the chip
// reset clears, with a toggle, so that spi_cs_n rising right after the last
// bit cannot lose it. MISO is launched on the rising edge one bit ahead.
module spi_shift (
  input  logic sclk,
  input  logic rst_n,
  input  logic rst_transfer_n,
  input  logic mosi,
  output logic miso,
  input  logic [31:0] read_data,
  output logic item_toggle,
  output logic [1:0] item_kind,
  output logic [31:0] item_data
);

  localparam logic [1:0] STAGE_HEADER = 2'd0;
  localparam logic [1:0] STAGE_DUMMY = 2'd1;
  localparam logic [1:0] STAGE_ITEMS = 2'd2;
  localparam logic [1:0] STAGE_IGNORE = 2'd3;

  localparam logic [1:0] KIND_HEADER = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_LOADED = 2'd2;

  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] COMMAND_READ = 8'h03;

  logic [1:0] stage;
  logic [4:0] count;
  logic [30:0] shift;
  logic [31:0] received;
  logic is_read;
  logic short_items;
  logic [30:0] miso_shift;

  assign received = {shift, mosi};

  // Stage ends
  logic header_done;
  logic dummy_done;
  logic item_done;
  logic load_miso;

  assign header_done = (stage == STAGE_HEADER) && (count == 5'd23);
  assign dummy_done = (stage == STAGE_DUMMY) && (count == 5'd7);
  assign item_done = (stage == STAGE_ITEMS) && (count == (short_items ? 5'd15 : 5'd31));
  assign load_miso = dummy_done || (item_done && is_read);

  // Transfer state, cleared while spi_cs_n is high
  always_ff @(posedge sclk or negedge rst_transfer_n) begin
    if (!rst_transfer_n) begin
      stage <= STAGE_HEADER;
      count <= '0;
      shift <= '0;
      is_read <= 1'b0;
      short_items <= 1'b0;
    end else begin
      shift <= received[30:0];

      if (header_done || dummy_done || item_done) begin
        count <= '0;
      end else if (stage != STAGE_IGNORE) begin
        count <= count + 5'd1;
      end

      if (header_done) begin
        is_read <= (received[23:16] == COMMAND_READ);
        short_items <= (received[15:12] == 4'd1);
        if (received[23:16] == COMMAND_READ) begin
          stage <= STAGE_DUMMY;
        end else if (received[23:16] == COMMAND_WRITE) begin
          stage <= STAGE_ITEMS;
        end else begin
          stage <= STAGE_IGNORE;
        end
      end else if (dummy_done) begin
        stage <= STAGE_ITEMS;
      end
    end
  end

  // MISO
  logic [31:0] read_word;

  assign read_word = short_items ? {read_data[15:0], 16'h0000} : read_data;

  always_ff @(posedge sclk or negedge rst_transfer_n) begin
    if (!rst_transfer_n) begin
      miso <= 1'b0;
      miso_shift <= '0;
    end else if (load_miso) begin
      miso <= read_word[31];
      miso_shift <= read_word[30:0];
    end else begin
      miso <= miso_shift[30];
      miso_shift <= {miso_shift[29:0], 1'b0};
    end
  end

  // Items held for the core
  always_ff @(posedge sclk or negedge rst_n) begin
    if (!rst_n) begin
      item_toggle <= 1'b0;
      item_kind <= KIND_HEADER;
      item_data <= '0;
    end else if (header_done) begin
      item_toggle <= ~item_toggle;
      item_kind <= KIND_HEADER;
      item_data <= {8'h00, received[23:0]};
    end else if (item_done && !is_read) begin
      item_toggle <= ~item_toggle;
      item_kind <= KIND_WRITE;
      item_data <= short_items ? {16'h0000, received[15:0]} : received;
    end else if (load_miso) begin
      item_toggle <= ~item_toggle;
      item_kind <= KIND_LOADED;
    end
  end

endmodule
