// Delay line of 256 samples in the two-port SRAM, one sample a word.
// A word is written and another read in every cycle. The read address runs
// three words ahead of the write address, so a read never meets a write on
// the same word, and the delay from delay_in to delay_out is 256 cycles.
module ifft_delay_2port (
  input  logic clk,
  input  logic rst_n,
  input  logic running,
  input  logic [31:0] delay_in,
  output logic [31:0] delay_out,

  input  logic access_write,
  input  logic access_read,
  input  logic [9:0] access_address,
  input  logic [31:0] access_wdata,
  input  logic access_mask_low,
  output logic [31:0] access_rdata,

  output logic sram_write,
  output logic [7:0] sram_write_address,
  output logic [31:0] sram_wdata,
  output logic sram_read,
  output logic [7:0] sram_read_address,
  input  logic [31:0] sram_rdata
);

  logic [7:0] pointer;
  logic [31:0] read_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= '0;
    end else begin
      pointer <= pointer + 1'b1;
    end
  end

  // Write port
  always_ff @(posedge clk) begin
    sram_wdata <= access_write ? access_wdata : delay_in;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_write <= 1'b0;
      sram_write_address <= '0;
    end else if (access_write) begin
      sram_write <= access_mask_low;
      sram_write_address <= access_address[7:0];
    end else begin
      sram_write <= running;
      sram_write_address <= pointer;
    end
  end

  // Read port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_read <= 1'b0;
      sram_read_address <= '0;
    end else if (access_read) begin
      sram_read <= 1'b1;
      sram_read_address <= access_address[7:0];
    end else begin
      sram_read <= running;
      sram_read_address <= pointer + 8'd3;
    end
  end

  // Read register at the macro
  always_ff @(posedge clk) begin
    read_word <= sram_rdata;
  end

  assign delay_out = read_word;
  assign access_rdata = read_word;

endmodule
