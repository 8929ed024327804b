// Delay line of 2^DEPTH_LOG2 samples in a single-port SRAM, two samples a word.
// Samples are paired into a word, and the word is written on the odd phase
// and read back on the even phase, so one access a cycle keeps up with one
// sample a cycle. The read address leads the write pointer by two words,
// which makes the delay from delay_in to delay_out exactly 2^DEPTH_LOG2 cycles.
module ifft_delay_sram #(
  parameter int DEPTH_LOG2 = 11,
  parameter int ADDRESS_BITS = 10
) (
  input  logic clk,
  input  logic rst_n,
  input  logic running,
  input  logic [31:0] delay_in,
  output logic [31:0] delay_out,

  input  logic access_write,
  input  logic access_read,
  input  logic [9:0] access_address,
  input  logic [63:0] access_wdata,
  input  logic access_mask_low,
  input  logic access_mask_high,
  output logic [63:0] access_rdata,

  output logic sram_enable,
  output logic sram_write,
  output logic [ADDRESS_BITS-1:0] sram_address,
  output logic [63:0] sram_wdata,
  output logic [63:0] sram_wmask,
  input  logic [63:0] sram_rdata
);

  localparam int POINTER_BITS = DEPTH_LOG2 - 1;

  logic phase;
  logic output_high;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [31:0] hold;
  logic mask_low;
  logic mask_high;
  logic [63:0] read_word;

  // Phase and write pointer. The output half has a phase register of its
  // own, which keeps the load of the pairing logic off the butterfly path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
      output_high <= 1'b0;
      write_pointer <= '0;
    end else begin
      phase <= !phase;
      output_high <= !output_high;
      if (!phase) begin
        write_pointer <= write_pointer + 1'b1;
      end
    end
  end

  // Sample pairing
  always_ff @(posedge clk) begin
    if (!phase) begin
      hold <= delay_in;
    end
  end

  always_ff @(posedge clk) begin
    if (access_write) begin
      sram_wdata <= access_wdata;
    end else if (phase) begin
      sram_wdata <= {delay_in, hold};
    end
  end

  // Macro controls, write on the odd phase and read on the even phase
  assign read_pointer = write_pointer + POINTER_BITS'(2);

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
      sram_address <= access_address[ADDRESS_BITS-1:0];
      mask_low <= access_mask_low;
      mask_high <= access_mask_high;
    end else begin
      sram_enable <= running;
      sram_write <= !phase;
      sram_address <= ADDRESS_BITS'(phase ? read_pointer : write_pointer);
      mask_low <= 1'b1;
      mask_high <= 1'b1;
    end
  end

  assign sram_wmask = {{32{mask_high}}, {32{mask_low}}};

  // Read register at the macro
  always_ff @(posedge clk) begin
    read_word <= sram_rdata;
  end

  assign delay_out = output_high ? read_word[63:32] : read_word[31:0];
  assign access_rdata = read_word;

endmodule
