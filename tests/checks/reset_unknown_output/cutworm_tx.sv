// Chip whose interrupt register has no reset, so irq stays unknown after rst_n
module cutworm_tx (
  input  wire mac_clk,
  input  wire [15:0] mac_data,
  input  wire mac_valid,
  input  wire mac_sym_start,
  output wire mac_buf_free,
  output wire [11:0] afe_a_data,
  output wire afe_a_clk,
  output wire [11:0] afe_b_data,
  output wire afe_b_clk,
  input  wire core_clk,
  input  wire rst_n,
  input  wire spi_sclk,
  input  wire spi_cs_n,
  input  wire spi_mosi,
  output wire spi_miso,
  output wire irq,
  output wire tx_en_a,
  output wire tx_en_b,
  input  wire [3:0] scan_in,
  output wire [3:0] scan_out,
  input  wire scan_en,
  input  wire scan_mode
);

  logic status;
  logic irq_q;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= 1'b0;
    end else begin
      status <= mac_valid;
    end
  end

  // The register that lacks its reset
  always_ff @(posedge core_clk) begin
    irq_q <= irq_q | status;
  end

  assign irq = irq_q;
  assign mac_buf_free = status;
  assign afe_a_data = '0;
  assign afe_a_clk = 1'b0;
  assign afe_b_data = '0;
  assign afe_b_clk = 1'b0;
  assign spi_miso = 1'b0;
  assign tx_en_a = 1'b0;
  assign tx_en_b = 1'b0;
  assign scan_out = '0;

endmodule
