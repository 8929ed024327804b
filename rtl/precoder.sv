// Precoder. Each point reads its matrix [[a, b], [-b*, a*]] from the codebook
// and gives port A = a s0 + b s1 and port B = a* s1 - b* s0 from the exact
// integer products, combined into Z = A + jB, or A* + jB* for a mirrored
// point, then rounded by 2^5 and saturated. Points 0 and 2048 leave as zero.
module precoder (
  input  logic clk,
  input  logic rst_dp_n,
  input  logic scan_en,

  // Points from the feed
  input  logic point_valid,
  input  logic point_first,
  input  logic [11:0] point,
  input  logic point_conj,
  input  logic point_zero,
  input  logic [7:0] point_index,
  input  logic [7:0] s0_re,
  input  logic [7:0] s0_im,
  input  logic [7:0] s1_re,
  input  logic [7:0] s1_im,

  // Memory bus
  input  logic [3:0] mem_sel,
  input  logic [9:0] mem_addr,
  input  logic mem_wr,
  input  logic mem_rd,
  input  logic [63:0] mem_wdata,
  input  logic [63:0] mem_wmask,
  output logic mem_rvalid,
  output logic [63:0] mem_rdata,

  // Points toward the rotator
  output logic z_valid,
  output logic z_first,
  output logic [11:0] z_point,
  output logic [15:0] z_re,
  output logic [15:0] z_im,
  output logic idle
);

  localparam logic [3:0] MEMORY_CODEBOOK = 4'd2;

  // Pipeline valid, three cycles of codebook read then two of arithmetic
  logic [3:0] stage_valid;
  logic spi_codebook;
  logic active;
  logic data_clk;

  assign spi_codebook = (mem_wr || mem_rd) && (mem_sel == MEMORY_CODEBOOK);
  assign active = point_valid || (|stage_valid);

  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[2:0], point_valid};
    end
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // Codebook port
  logic codebook_request;
  logic codebook_enable;
  logic codebook_write;
  logic codebook_read_done;
  logic [7:0] codebook_addr;
  logic [47:0] codebook_wdata;
  logic [5:0] codebook_byte_mask;
  logic [47:0] codebook_bit_mask;
  logic [47:0] codebook_dout;
  logic [47:0] matrix;
  logic addr_clk;
  logic wdata_clk;
  logic out_clk;

  assign codebook_request = spi_codebook || point_valid;

  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      codebook_enable <= 1'b0;
      codebook_write <= 1'b0;
      codebook_read_done <= 1'b0;
    end else begin
      codebook_enable <= codebook_request;
      codebook_write <= spi_codebook && mem_wr;
      codebook_read_done <= codebook_enable && !codebook_write;
    end
  end

  clock_gate u_addr_gate (
    .clk         (clk),
    .enable      (codebook_request),
    .test_enable (scan_en),
    .gated_clk   (addr_clk)
  );

  always_ff @(posedge addr_clk) begin
    codebook_addr <= spi_codebook ? mem_addr[7:0] : point_index;
  end

  clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (spi_codebook && mem_wr),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    codebook_wdata <= mem_wdata[47:0];
    for (int byte_index = 0; byte_index < 6; byte_index++) begin
      codebook_byte_mask[byte_index] <= mem_wmask[8 * byte_index];
    end
  end

  always_comb begin
    for (int bit_index = 0; bit_index < 48; bit_index++) begin
      codebook_bit_mask[bit_index] = codebook_byte_mask[bit_index / 8];
    end
  end

  sram_1p_256x48 u_codebook (
    .clk    (clk),
    .enable (codebook_enable),
    .write  (codebook_write),
    .addr   (codebook_addr),
    .wdata  (codebook_wdata),
    .wmask  (codebook_bit_mask),
    .rdata  (codebook_dout)
  );

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (codebook_read_done),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    matrix <= codebook_dout;
  end

  // SPI read answer
  logic [2:0] spi_read_delay;

  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      spi_read_delay <= '0;
    end else begin
      spi_read_delay <= {spi_read_delay[1:0], spi_codebook && mem_rd};
    end
  end

  assign mem_rvalid = spi_read_delay[2];
  assign mem_rdata = spi_read_delay[2] ? {16'd0, matrix} : 64'd0;

  // Stream values wait for the matrix
  logic [31:0] delayed_values [3];
  logic [2:0] delayed_first;
  logic [2:0] delayed_conj;
  logic [2:0] delayed_zero;
  logic [11:0] delayed_point [3];

  always_ff @(posedge data_clk) begin
    delayed_values[0] <= {s1_im, s1_re, s0_im, s0_re};
    delayed_first[0] <= point_first;
    delayed_conj[0] <= point_conj;
    delayed_zero[0] <= point_zero;
    delayed_point[0] <= point;
    for (int stage = 1; stage < 3; stage++) begin
      delayed_values[stage] <= delayed_values[stage - 1];
      delayed_first[stage] <= delayed_first[stage - 1];
      delayed_conj[stage] <= delayed_conj[stage - 1];
      delayed_zero[stage] <= delayed_zero[stage - 1];
      delayed_point[stage] <= delayed_point[stage - 1];
    end
  end

  // Matrix and stream values
  logic signed [11:0] a_re;
  logic signed [11:0] a_im;
  logic signed [11:0] b_re;
  logic signed [11:0] b_im;
  logic signed [7:0] stream0_re;
  logic signed [7:0] stream0_im;
  logic signed [7:0] stream1_re;
  logic signed [7:0] stream1_im;

  assign a_re = matrix[11:0];
  assign a_im = matrix[23:12];
  assign b_re = matrix[35:24];
  assign b_im = matrix[47:36];
  assign stream0_re = delayed_values[2][7:0];
  assign stream0_im = delayed_values[2][15:8];
  assign stream1_re = delayed_values[2][23:16];
  assign stream1_im = delayed_values[2][31:24];

  // Products in pairs, since a 12x8 product and one addition fit a cycle at
  // the slow corner, and the sums of the pairs in the next cycle
  logic signed [20:0] pair [8];
  logic sum_first;
  logic sum_conj;
  logic sum_zero;
  logic [11:0] sum_point;

  always_ff @(posedge data_clk) begin
    pair[0] <= a_re * stream0_re - a_im * stream0_im;
    pair[1] <= a_re * stream0_im + a_im * stream0_re;
    pair[2] <= b_re * stream1_re - b_im * stream1_im;
    pair[3] <= b_re * stream1_im + b_im * stream1_re;
    pair[4] <= a_re * stream1_re + a_im * stream1_im;
    pair[5] <= a_re * stream1_im - a_im * stream1_re;
    pair[6] <= b_re * stream0_re + b_im * stream0_im;
    pair[7] <= b_re * stream0_im - b_im * stream0_re;
    sum_first <= delayed_first[2];
    sum_conj <= delayed_conj[2];
    sum_zero <= delayed_zero[2];
    sum_point <= delayed_point[2];
  end

  // A = a s0 + b s1 and B = a* s1 - b* s0, then the mirror, rounding and
  // saturation
  logic signed [21:0] port_a_re;
  logic signed [21:0] port_a_im;
  logic signed [21:0] port_b_re;
  logic signed [21:0] port_b_im;
  logic signed [22:0] exact_re;
  logic signed [22:0] exact_im;
  logic signed [17:0] rounded_re;
  logic signed [17:0] rounded_im;

  assign port_a_re = 22'(pair[0]) + 22'(pair[2]);
  assign port_a_im = 22'(pair[1]) + 22'(pair[3]);
  assign port_b_re = 22'(pair[4]) - 22'(pair[6]);
  assign port_b_im = 22'(pair[5]) - 22'(pair[7]);
  assign exact_re = sum_conj ? 23'(port_a_re) + 23'(port_b_im) : 23'(port_a_re) - 23'(port_b_im);
  assign exact_im = sum_conj ? 23'(port_b_re) - 23'(port_a_im) : 23'(port_a_im) + 23'(port_b_re);
  assign rounded_re = 18'((exact_re + 23'sd16) >>> 5);
  assign rounded_im = 18'((exact_im + 23'sd16) >>> 5);

  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      z_valid <= 1'b0;
    end else begin
      z_valid <= stage_valid[3];
    end
  end

  always_ff @(posedge data_clk) begin
    z_first <= sum_first;
    z_point <= sum_point;
    if (sum_zero) begin
      z_re <= '0;
      z_im <= '0;
    end else begin
      z_re <= saturate(rounded_re);
      z_im <= saturate(rounded_im);
    end
  end

  function automatic logic [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'h7fff;
    end else if (value < -18'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  assign idle = !active && !z_valid;

endmodule
