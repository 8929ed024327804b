// Chip top with the pad ring around the core
module cutworm_tx #(
  parameter int FFT_RADIX_LOG2 = 3
) (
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

  wire mac_clk_core;
  wire [15:0] mac_data_core;
  wire mac_valid_core;
  wire mac_sym_start_core;
  wire mac_buf_free_core;
  wire [11:0] afe_a_data_core;
  wire afe_a_clk_core;
  wire [11:0] afe_b_data_core;
  wire afe_b_clk_core;
  wire core_clk_core;
  wire rst_n_core;
  wire spi_sclk_core;
  wire spi_cs_n_core;
  wire spi_mosi_core;
  wire spi_miso_core;
  wire irq_core;
  wire tx_en_a_core;
  wire tx_en_b_core;
  wire [3:0] scan_in_core;
  wire [3:0] scan_out_core;
  wire scan_en_core;
  wire scan_mode_core;

  // West pads, MAC interface
  pad_input u_pad_mac_clk (.pad (mac_clk), .core (mac_clk_core));
  pad_input u_pad_mac_data_0 (.pad (mac_data[0]), .core (mac_data_core[0]));
  pad_input u_pad_mac_data_1 (.pad (mac_data[1]), .core (mac_data_core[1]));
  pad_input u_pad_mac_data_2 (.pad (mac_data[2]), .core (mac_data_core[2]));
  pad_input u_pad_mac_data_3 (.pad (mac_data[3]), .core (mac_data_core[3]));
  pad_input u_pad_mac_data_4 (.pad (mac_data[4]), .core (mac_data_core[4]));
  pad_input u_pad_mac_data_5 (.pad (mac_data[5]), .core (mac_data_core[5]));
  pad_input u_pad_mac_data_6 (.pad (mac_data[6]), .core (mac_data_core[6]));
  pad_input u_pad_mac_data_7 (.pad (mac_data[7]), .core (mac_data_core[7]));
  pad_input u_pad_mac_data_8 (.pad (mac_data[8]), .core (mac_data_core[8]));
  pad_input u_pad_mac_data_9 (.pad (mac_data[9]), .core (mac_data_core[9]));
  pad_input u_pad_mac_data_10 (.pad (mac_data[10]), .core (mac_data_core[10]));
  pad_input u_pad_mac_data_11 (.pad (mac_data[11]), .core (mac_data_core[11]));
  pad_input u_pad_mac_data_12 (.pad (mac_data[12]), .core (mac_data_core[12]));
  pad_input u_pad_mac_data_13 (.pad (mac_data[13]), .core (mac_data_core[13]));
  pad_input u_pad_mac_data_14 (.pad (mac_data[14]), .core (mac_data_core[14]));
  pad_input u_pad_mac_data_15 (.pad (mac_data[15]), .core (mac_data_core[15]));
  pad_input u_pad_mac_valid (.pad (mac_valid), .core (mac_valid_core));
  pad_input u_pad_mac_sym_start (.pad (mac_sym_start), .core (mac_sym_start_core));
  pad_output u_pad_mac_buf_free (.core (mac_buf_free_core), .pad (mac_buf_free));

  // East pads, AFE ports
  pad_output u_pad_afe_a_data_0 (.core (afe_a_data_core[0]), .pad (afe_a_data[0]));
  pad_output u_pad_afe_a_data_1 (.core (afe_a_data_core[1]), .pad (afe_a_data[1]));
  pad_output u_pad_afe_a_data_2 (.core (afe_a_data_core[2]), .pad (afe_a_data[2]));
  pad_output u_pad_afe_a_data_3 (.core (afe_a_data_core[3]), .pad (afe_a_data[3]));
  pad_output u_pad_afe_a_data_4 (.core (afe_a_data_core[4]), .pad (afe_a_data[4]));
  pad_output u_pad_afe_a_data_5 (.core (afe_a_data_core[5]), .pad (afe_a_data[5]));
  pad_output u_pad_afe_a_data_6 (.core (afe_a_data_core[6]), .pad (afe_a_data[6]));
  pad_output u_pad_afe_a_data_7 (.core (afe_a_data_core[7]), .pad (afe_a_data[7]));
  pad_output u_pad_afe_a_data_8 (.core (afe_a_data_core[8]), .pad (afe_a_data[8]));
  pad_output u_pad_afe_a_data_9 (.core (afe_a_data_core[9]), .pad (afe_a_data[9]));
  pad_output u_pad_afe_a_data_10 (.core (afe_a_data_core[10]), .pad (afe_a_data[10]));
  pad_output u_pad_afe_a_data_11 (.core (afe_a_data_core[11]), .pad (afe_a_data[11]));
  pad_output u_pad_afe_a_clk (.core (afe_a_clk_core), .pad (afe_a_clk));
  pad_output u_pad_afe_b_data_0 (.core (afe_b_data_core[0]), .pad (afe_b_data[0]));
  pad_output u_pad_afe_b_data_1 (.core (afe_b_data_core[1]), .pad (afe_b_data[1]));
  pad_output u_pad_afe_b_data_2 (.core (afe_b_data_core[2]), .pad (afe_b_data[2]));
  pad_output u_pad_afe_b_data_3 (.core (afe_b_data_core[3]), .pad (afe_b_data[3]));
  pad_output u_pad_afe_b_data_4 (.core (afe_b_data_core[4]), .pad (afe_b_data[4]));
  pad_output u_pad_afe_b_data_5 (.core (afe_b_data_core[5]), .pad (afe_b_data[5]));
  pad_output u_pad_afe_b_data_6 (.core (afe_b_data_core[6]), .pad (afe_b_data[6]));
  pad_output u_pad_afe_b_data_7 (.core (afe_b_data_core[7]), .pad (afe_b_data[7]));
  pad_output u_pad_afe_b_data_8 (.core (afe_b_data_core[8]), .pad (afe_b_data[8]));
  pad_output u_pad_afe_b_data_9 (.core (afe_b_data_core[9]), .pad (afe_b_data[9]));
  pad_output u_pad_afe_b_data_10 (.core (afe_b_data_core[10]), .pad (afe_b_data[10]));
  pad_output u_pad_afe_b_data_11 (.core (afe_b_data_core[11]), .pad (afe_b_data[11]));
  pad_output u_pad_afe_b_clk (.core (afe_b_clk_core), .pad (afe_b_clk));

  // South pads, clock, reset, SPI and status
  pad_input u_pad_core_clk (.pad (core_clk), .core (core_clk_core));
  pad_input u_pad_rst_n (.pad (rst_n), .core (rst_n_core));
  pad_input u_pad_spi_sclk (.pad (spi_sclk), .core (spi_sclk_core));
  pad_input u_pad_spi_cs_n (.pad (spi_cs_n), .core (spi_cs_n_core));
  pad_input u_pad_spi_mosi (.pad (spi_mosi), .core (spi_mosi_core));
  pad_output u_pad_spi_miso (.core (spi_miso_core), .pad (spi_miso));
  pad_output u_pad_irq (.core (irq_core), .pad (irq));
  pad_output u_pad_tx_en_a (.core (tx_en_a_core), .pad (tx_en_a));
  pad_output u_pad_tx_en_b (.core (tx_en_b_core), .pad (tx_en_b));

  // North pads, scan
  pad_input u_pad_scan_in_0 (.pad (scan_in[0]), .core (scan_in_core[0]));
  pad_input u_pad_scan_in_1 (.pad (scan_in[1]), .core (scan_in_core[1]));
  pad_input u_pad_scan_in_2 (.pad (scan_in[2]), .core (scan_in_core[2]));
  pad_input u_pad_scan_in_3 (.pad (scan_in[3]), .core (scan_in_core[3]));
  pad_output u_pad_scan_out_0 (.core (scan_out_core[0]), .pad (scan_out[0]));
  pad_output u_pad_scan_out_1 (.core (scan_out_core[1]), .pad (scan_out[1]));
  pad_output u_pad_scan_out_2 (.core (scan_out_core[2]), .pad (scan_out[2]));
  pad_output u_pad_scan_out_3 (.core (scan_out_core[3]), .pad (scan_out[3]));
  pad_input u_pad_scan_en (.pad (scan_en), .core (scan_en_core));
  pad_input u_pad_scan_mode (.pad (scan_mode), .core (scan_mode_core));

  // Supply pads, two core pairs north and south, IO pairs one west and two east
  (* keep *) pad_core_power u_pad_vdd_north_0 ();
  (* keep *) pad_core_ground u_pad_vss_north_0 ();
  (* keep *) pad_core_power u_pad_vdd_north_1 ();
  (* keep *) pad_core_ground u_pad_vss_north_1 ();
  (* keep *) pad_core_power u_pad_vdd_south_0 ();
  (* keep *) pad_core_ground u_pad_vss_south_0 ();
  (* keep *) pad_core_power u_pad_vdd_south_1 ();
  (* keep *) pad_core_ground u_pad_vss_south_1 ();
  (* keep *) pad_io_power u_pad_iovdd_west_0 ();
  (* keep *) pad_io_ground u_pad_iovss_west_0 ();
  (* keep *) pad_io_power u_pad_iovdd_east_0 ();
  (* keep *) pad_io_ground u_pad_iovss_east_0 ();
  (* keep *) pad_io_power u_pad_iovdd_east_1 ();
  (* keep *) pad_io_ground u_pad_iovss_east_1 ();

  cutworm_core #(
    .FFT_RADIX_LOG2 (FFT_RADIX_LOG2)
  ) u_core (
    .mac_clk (mac_clk_core),
    .mac_data (mac_data_core),
    .mac_valid (mac_valid_core),
    .mac_sym_start (mac_sym_start_core),
    .mac_buf_free (mac_buf_free_core),
    .afe_a_data (afe_a_data_core),
    .afe_a_clk (afe_a_clk_core),
    .afe_b_data (afe_b_data_core),
    .afe_b_clk (afe_b_clk_core),
    .core_clk (core_clk_core),
    .rst_n (rst_n_core),
    .spi_sclk (spi_sclk_core),
    .spi_cs_n (spi_cs_n_core),
    .spi_mosi (spi_mosi_core),
    .spi_miso (spi_miso_core),
    .irq (irq_core),
    .tx_en_a (tx_en_a_core),
    .tx_en_b (tx_en_b_core),
    .scan_in (scan_in_core),
    .scan_out (scan_out_core),
    .scan_en (scan_en_core),
    .scan_mode (scan_mode_core)
  );

endmodule
