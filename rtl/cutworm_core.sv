// Core of Cutworm-TX: the data path from the MAC interface to the AFE ports,
// with the SPI registers, clocks, resets and scan ports
module cutworm_core #(
  parameter int FFT_RADIX_LOG2 = 3
) (
  input  logic mac_clk,
  input  logic [15:0] mac_data,
  input  logic mac_valid,
  input  logic mac_sym_start,
  output logic mac_buf_free,
  output logic [11:0] afe_a_data,
  output logic afe_a_clk,
  output logic [11:0] afe_b_data,
  output logic afe_b_clk,
  input  logic core_clk,
  input  logic rst_n,
  input  logic spi_sclk,
  input  logic spi_cs_n,
  input  logic spi_mosi,
  output logic spi_miso,
  output logic irq,
  output logic tx_en_a,
  output logic tx_en_b,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out,
  input  logic scan_en,
  input  logic scan_mode
);

  // Scan ports
  logic scan_en_core;
  logic scan_mode_core;

  dft u_dft (
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_en_core   (scan_en_core),
    .scan_mode_core (scan_mode_core)
  );

  // Clocks and resets
  logic clk;
  logic mac_clk_g;
  logic spi_sclk_g;
  logic rst_core_n;
  logic rst_dp_n;
  logic rst_macif_core_n;
  logic rst_macif_mac_n;
  logic rst_spi_transfer_n;
  logic dp_reset_start;
  logic mac_reset_start;
  logic dp_reset_busy;
  logic mac_reset_busy;

  assign clk = core_clk;

  clk_rst u_clk_rst (
    .core_clk           (core_clk),
    .mac_clk            (mac_clk),
    .spi_sclk           (spi_sclk),
    .rst_n              (rst_n),
    .spi_cs_n           (spi_cs_n),
    .scan_mode          (scan_mode_core),
    .dp_reset_start     (dp_reset_start),
    .mac_reset_start    (mac_reset_start),
    .dp_reset_busy      (dp_reset_busy),
    .mac_reset_busy     (mac_reset_busy),
    .mac_clk_g          (mac_clk_g),
    .spi_sclk_g         (spi_sclk_g),
    .rst_core_n         (rst_core_n),
    .rst_dp_n           (rst_dp_n),
    .rst_macif_core_n   (rst_macif_core_n),
    .rst_macif_mac_n    (rst_macif_mac_n),
    .rst_spi_transfer_n (rst_spi_transfer_n)
  );

  // Configuration
  logic cfg_run;
  logic cfg_port_a_en;
  logic cfg_port_b_en;
  logic [10:0] cfg_guard;
  logic [7:0] cfg_beta;

  // Memory bus from the SPI registers, answers ORed
  logic [3:0] mem_sel;
  logic [9:0] mem_addr;
  logic mem_wr;
  logic mem_rd;
  logic [63:0] mem_wdata;
  logic [63:0] mem_wmask;
  logic feed_rvalid;
  logic precoder_rvalid;
  logic ifft_rvalid;
  logic tx_out_rvalid;
  logic [63:0] feed_rdata;
  logic [63:0] precoder_rdata;
  logic [63:0] ifft_rdata;
  logic [63:0] tx_out_rdata;
  logic mem_rvalid;
  logic [63:0] mem_rdata;

  assign mem_rvalid = feed_rvalid | precoder_rvalid | ifft_rvalid | tx_out_rvalid;
  assign mem_rdata = feed_rdata | precoder_rdata | ifft_rdata | tx_out_rdata;

  // Status
  logic unpacker_idle;
  logic feed_idle;
  logic precoder_idle;
  logic rotator_idle;
  logic ifft_idle;
  logic tx_out_idle;
  logic units_idle;
  logic ev_short;
  logic ev_long;
  logic ev_dropped;
  logic ev_overflow;
  logic sym_started;

  assign units_idle = unpacker_idle & feed_idle & precoder_idle & rotator_idle & ifft_idle & tx_out_idle;

  // MAC interface
  logic fifo_empty;
  logic fifo_pop;
  logic [15:0] fifo_word;
  logic fifo_has_word;
  logic fifo_end;
  logic strobe;
  logic buf_ready;

  mac_if u_mac_if (
    .clk              (clk),
    .mac_clk_g        (mac_clk_g),
    .rst_core_n       (rst_core_n),
    .rst_macif_core_n (rst_macif_core_n),
    .rst_macif_mac_n  (rst_macif_mac_n),
    .scan_en          (scan_en_core),
    .mac_data         (mac_data),
    .mac_valid        (mac_valid),
    .mac_sym_start    (mac_sym_start),
    .mac_buf_free     (mac_buf_free),
    .buf_ready        (buf_ready),
    .fifo_empty       (fifo_empty),
    .fifo_pop         (fifo_pop),
    .fifo_word        (fifo_word),
    .fifo_has_word    (fifo_has_word),
    .fifo_end         (fifo_end),
    .strobe           (strobe),
    .ev_overflow      (ev_overflow)
  );

  // Unpacker and feed
  logic phase;
  logic restart_pending;
  logic [5:0] release_index;
  logic strobe_arrived;
  logic symbol_dropped;
  logic unpacker_active;
  logic [5:0] unpacker_symbol;
  logic table_read;
  logic [9:0] table_read_row;
  logic [31:0] table_rdata;
  logic carrier_load;
  logic carrier_buffer;
  logic carrier_high;
  logic [31:0] carrier_data;
  logic [3:0] carrier_mask;
  logic row_write;
  logic [9:0] row_write_row;

  unpacker u_unpacker (
    .clk              (clk),
    .rst_dp_n         (rst_dp_n),
    .rst_macif_core_n (rst_macif_core_n),
    .scan_en          (scan_en_core),
    .cfg_run          (cfg_run),
    .phase            (phase),
    .fifo_empty       (fifo_empty),
    .fifo_pop         (fifo_pop),
    .fifo_word        (fifo_word),
    .fifo_has_word    (fifo_has_word),
    .fifo_end         (fifo_end),
    .restart_pending  (restart_pending),
    .release_index    (release_index),
    .strobe_arrived   (strobe_arrived),
    .symbol_dropped   (symbol_dropped),
    .active           (unpacker_active),
    .symbol           (unpacker_symbol),
    .table_read       (table_read),
    .table_read_row   (table_read_row),
    .table_rdata      (table_rdata),
    .carrier_load     (carrier_load),
    .carrier_buffer   (carrier_buffer),
    .carrier_high     (carrier_high),
    .carrier_data     (carrier_data),
    .carrier_mask     (carrier_mask),
    .row_write        (row_write),
    .row_write_row    (row_write_row),
    .buf_ready        (buf_ready),
    .ev_short         (ev_short),
    .ev_long          (ev_long),
    .idle             (unpacker_idle)
  );

  logic point_valid;
  logic point_first;
  logic [11:0] point;
  logic point_conj;
  logic point_zero;
  logic [7:0] point_index;
  logic [7:0] s0_re;
  logic [7:0] s0_im;
  logic [7:0] s1_re;
  logic [7:0] s1_im;

  feed u_feed (
    .clk              (clk),
    .rst_dp_n         (rst_dp_n),
    .rst_macif_core_n (rst_macif_core_n),
    .scan_en          (scan_en_core),
    .cfg_run          (cfg_run),
    .cfg_guard        (cfg_guard),
    .cfg_beta         (cfg_beta),
    .strobe           (strobe),
    .phase            (phase),
    .sym_started      (sym_started),
    .ev_dropped       (ev_dropped),
    .idle             (feed_idle),
    .restart_pending  (restart_pending),
    .release_index    (release_index),
    .unpacker_active  (unpacker_active),
    .unpacker_symbol  (unpacker_symbol),
    .strobe_arrived   (strobe_arrived),
    .symbol_dropped   (symbol_dropped),
    .table_read       (table_read),
    .table_read_row   (table_read_row),
    .table_rdata      (table_rdata),
    .carrier_load     (carrier_load),
    .carrier_buffer   (carrier_buffer),
    .carrier_high     (carrier_high),
    .carrier_data     (carrier_data),
    .carrier_mask     (carrier_mask),
    .row_write        (row_write),
    .row_write_row    (row_write_row),
    .mem_sel          (mem_sel),
    .mem_addr         (mem_addr),
    .mem_wr           (mem_wr),
    .mem_rd           (mem_rd),
    .mem_wdata        (mem_wdata),
    .mem_wmask        (mem_wmask),
    .mem_rvalid       (feed_rvalid),
    .mem_rdata        (feed_rdata),
    .point_valid      (point_valid),
    .point_first      (point_first),
    .point            (point),
    .point_conj       (point_conj),
    .point_zero       (point_zero),
    .point_index      (point_index),
    .s0_re            (s0_re),
    .s0_im            (s0_im),
    .s1_re            (s1_re),
    .s1_im            (s1_im)
  );

  // Precoder and rotator
  logic z_valid;
  logic z_first;
  logic [11:0] z_point;
  logic [15:0] z_re;
  logic [15:0] z_im;

  precoder u_precoder (
    .clk         (clk),
    .rst_dp_n    (rst_dp_n),
    .scan_en     (scan_en_core),
    .point_valid (point_valid),
    .point_first (point_first),
    .point       (point),
    .point_conj  (point_conj),
    .point_zero  (point_zero),
    .point_index (point_index),
    .s0_re       (s0_re),
    .s0_im       (s0_im),
    .s1_re       (s1_re),
    .s1_im       (s1_im),
    .mem_sel     (mem_sel),
    .mem_addr    (mem_addr),
    .mem_wr      (mem_wr),
    .mem_rd      (mem_rd),
    .mem_wdata   (mem_wdata),
    .mem_wmask   (mem_wmask),
    .mem_rvalid  (precoder_rvalid),
    .mem_rdata   (precoder_rdata),
    .z_valid     (z_valid),
    .z_first     (z_first),
    .z_point     (z_point),
    .z_re        (z_re),
    .z_im        (z_im),
    .idle        (precoder_idle)
  );

  logic x_valid;
  logic x_first;
  logic [15:0] x_re;
  logic [15:0] x_im;

  rotator u_rotator (
    .clk       (clk),
    .rst_dp_n  (rst_dp_n),
    .scan_en   (scan_en_core),
    .cfg_guard (cfg_guard),
    .z_valid   (z_valid),
    .z_first   (z_first),
    .z_point   (z_point),
    .z_re      (z_re),
    .z_im      (z_im),
    .x_valid   (x_valid),
    .x_first   (x_first),
    .x_re      (x_re),
    .x_im      (x_im),
    .idle      (rotator_idle)
  );

  // IFFT and output
  logic y_valid;
  logic y_first;
  logic [15:0] y_re;
  logic [15:0] y_im;

  ifft #(
    .FFT_RADIX_LOG2 (FFT_RADIX_LOG2)
  ) u_ifft (
    .clk        (clk),
    .rst_n      (rst_dp_n),
    .scan_en    (scan_en_core),
    .in_valid   (x_valid),
    .in_first   (x_first),
    .in_re      (x_re),
    .in_im      (x_im),
    .out_valid  (y_valid),
    .out_first  (y_first),
    .out_re     (y_re),
    .out_im     (y_im),
    .idle       (ifft_idle),
    .mem_sel    (mem_sel),
    .mem_addr   (mem_addr),
    .mem_wr     (mem_wr),
    .mem_rd     (mem_rd),
    .mem_wdata  (mem_wdata),
    .mem_wmask  (mem_wmask),
    .mem_rvalid (ifft_rvalid),
    .mem_rdata  (ifft_rdata)
  );

  tx_out u_tx_out (
    .clk           (clk),
    .rst_n         (rst_dp_n),
    .rst_clock_n   (rst_core_n),
    .scan_en       (scan_en_core),
    .cfg_port_a_en (cfg_port_a_en),
    .cfg_port_b_en (cfg_port_b_en),
    .cfg_guard     (cfg_guard),
    .cfg_beta      (cfg_beta),
    .in_valid      (y_valid),
    .in_first      (y_first),
    .in_re         (y_re),
    .in_im         (y_im),
    .mem_sel       (mem_sel),
    .mem_addr      (mem_addr),
    .mem_wr        (mem_wr),
    .mem_rd        (mem_rd),
    .mem_wdata     (mem_wdata),
    .mem_wmask     (mem_wmask),
    .mem_rvalid    (tx_out_rvalid),
    .mem_rdata     (tx_out_rdata),
    .idle          (tx_out_idle),
    .tx_en_a       (tx_en_a),
    .tx_en_b       (tx_en_b),
    .afe_a_data    (afe_a_data),
    .afe_a_clk     (afe_a_clk),
    .afe_b_data    (afe_b_data),
    .afe_b_clk     (afe_b_clk)
  );

  // SPI registers
  spi_regs u_spi_regs (
    .clk                (clk),
    .rst_core_n         (rst_core_n),
    .rst_dp_n           (rst_dp_n),
    .rst_n              (rst_n),
    .spi_sclk_g         (spi_sclk_g),
    .rst_spi_transfer_n (rst_spi_transfer_n),
    .spi_mosi           (spi_mosi),
    .spi_miso           (spi_miso),
    .units_idle         (units_idle),
    .ev_short           (ev_short),
    .ev_long            (ev_long),
    .ev_dropped         (ev_dropped),
    .ev_overflow        (ev_overflow),
    .sym_started        (sym_started),
    .dp_reset_busy      (dp_reset_busy),
    .mac_reset_busy     (mac_reset_busy),
    .dp_reset_start     (dp_reset_start),
    .mac_reset_start    (mac_reset_start),
    .cfg_run            (cfg_run),
    .cfg_port_a_en      (cfg_port_a_en),
    .cfg_port_b_en      (cfg_port_b_en),
    .cfg_guard          (cfg_guard),
    .cfg_beta           (cfg_beta),
    .mem_sel            (mem_sel),
    .mem_addr           (mem_addr),
    .mem_wr             (mem_wr),
    .mem_rd             (mem_rd),
    .mem_wdata          (mem_wdata),
    .mem_wmask          (mem_wmask),
    .mem_rvalid         (mem_rvalid),
    .mem_rdata          (mem_rdata),
    .irq                (irq)
  );

endmodule
