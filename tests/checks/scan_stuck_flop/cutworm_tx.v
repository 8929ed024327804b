// Four scan chains of two flip-flops each. The second flip-flop of chain 2
// has its reset tied active, so that chain loses every bit.
module cutworm_tx (
  input  mac_clk,
  input  [15:0] mac_data,
  input  mac_valid,
  input  mac_sym_start,
  output mac_buf_free,
  output [11:0] afe_a_data,
  output afe_a_clk,
  output [11:0] afe_b_data,
  output afe_b_clk,
  input  core_clk,
  input  rst_n,
  input  spi_sclk,
  input  spi_cs_n,
  input  spi_mosi,
  output spi_miso,
  output irq,
  output tx_en_a,
  output tx_en_b,
  input  [3:0] scan_in,
  output [3:0] scan_out,
  input  scan_en,
  input  scan_mode
);

  wire tied_low;
  wire [3:0] middle;

  sg13g2_tielo u_tie (.L_LO(tied_low));

  sg13g2_sdfrbpq_1 u_chain0_first (.CLK(core_clk), .D(1'b0), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(scan_en), .Q(middle[0]));
  sg13g2_sdfrbpq_1 u_chain0_second (.CLK(core_clk), .D(1'b0), .RESET_B(rst_n), .SCD(middle[0]), .SCE(scan_en), .Q(scan_out[0]));
  sg13g2_sdfrbpq_1 u_chain1_first (.CLK(core_clk), .D(1'b0), .RESET_B(rst_n), .SCD(scan_in[1]), .SCE(scan_en), .Q(middle[1]));
  sg13g2_sdfrbpq_1 u_chain1_second (.CLK(core_clk), .D(1'b0), .RESET_B(rst_n), .SCD(middle[1]), .SCE(scan_en), .Q(scan_out[1]));
  sg13g2_sdfrbpq_1 u_chain2_first (.CLK(core_clk), .D(1'b0), .RESET_B(rst_n), .SCD(scan_in[2]), .SCE(scan_en), .Q(middle[2]));
  sg13g2_sdfrbpq_1 u_chain2_second (.CLK(core_clk), .D(1'b0), .RESET_B(tied_low), .SCD(middle[2]), .SCE(scan_en), .Q(scan_out[2]));
  sg13g2_sdfrbpq_1 u_chain3_first (.CLK(core_clk), .D(1'b0), .RESET_B(rst_n), .SCD(scan_in[3]), .SCE(scan_en), .Q(middle[3]));
  sg13g2_sdfrbpq_1 u_chain3_second (.CLK(core_clk), .D(1'b0), .RESET_B(rst_n), .SCD(middle[3]), .SCE(scan_en), .Q(scan_out[3]));

endmodule
