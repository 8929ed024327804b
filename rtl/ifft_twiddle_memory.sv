// Input and output registers of the twiddle SRAM
module ifft_twiddle_memory (
  input  logic clk,
  input  logic rst_n,
  input  logic running,
  input  logic [7:0] read_address,
  output logic [47:0] read_word,

  input  logic access_write,
  input  logic access_read,
  input  logic [9:0] access_address,
  input  logic [47:0] access_wdata,
  input  logic access_mask_low,
  input  logic access_mask_high,

  output logic sram_enable,
  output logic sram_write,
  output logic [7:0] sram_address,
  output logic [47:0] sram_wdata,
  output logic [47:0] sram_wmask,
  input  logic [47:0] sram_rdata
);

  logic mask_low;
  logic mask_high;

  // Macro controls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      sram_address <= '0;
      mask_low <= 1'b0;
      mask_high <= 1'b0;
    end else if (access_write || access_read) begin
      sram_enable <= 1'b1;
      sram_write <= access_write;
      sram_address <= access_address[7:0];
      mask_low <= access_mask_low;
      mask_high <= access_mask_high;
    end else begin
      sram_enable <= running;
      sram_write <= 1'b0;
      sram_address <= read_address;
      mask_low <= 1'b0;
      mask_high <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (access_write) begin
      sram_wdata <= access_wdata;
    end
  end

  assign sram_wmask = {{16{mask_high}}, {32{mask_low}}};

  // Read register at the macro
  always_ff @(posedge clk) begin
    read_word <= sram_rdata;
  end

endmodule
