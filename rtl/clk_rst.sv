// Clocks and resets of the core. The chip reset is synchronized into the core
// and MAC domains, and the MAC interface crossing is reset as one unit by a
// four-phase handshake. The core side asserts first, the MAC side follows
// through a synchronizer, and the core side releases only after it has seen
// the MAC side release. The chip reset runs through the same handshake, so
// the MAC side never leaves reset before the core side.
module clk_rst (
  input  logic core_clk,
  input  logic mac_clk,
  input  logic spi_sclk,
  input  logic rst_n,
  input  logic spi_cs_n,
  input  logic scan_mode,
  input  logic dp_reset_start,
  input  logic mac_reset_start,
  output logic dp_reset_busy,
  output logic mac_reset_busy,
  output logic mac_clk_g,
  output logic spi_sclk_g,
  output logic rst_core_n,
  output logic rst_dp_n,
  output logic rst_macif_core_n,
  output logic rst_macif_mac_n,
  output logic rst_spi_transfer_n
);

  // Scan clock muxes
  clock_mux u_mac_clk_mux (
    .clk0    (mac_clk),
    .clk1    (core_clk),
    .select  (scan_mode),
    .clk_out (mac_clk_g)
  );

  clock_mux u_spi_clk_mux (
    .clk0    (spi_sclk),
    .clk1    (core_clk),
    .select  (scan_mode),
    .clk_out (spi_sclk_g)
  );

  // Chip reset per domain
  logic rst_mac_n;

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_core_n)
  );

  reset_sync u_mac_reset_sync (
    .clk       (mac_clk_g),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_mac_n)
  );

  // The SPI transfer logic is reset while spi_cs_n is high. In mode 0 the
  // master changes spi_mosi and spi_cs_n on the falling edge of spi_sclk and
  // samples on the rising edge, so spi_sclk is low at both edges of spi_cs_n
  // and the release needs no synchronizer.
  assign rst_spi_transfer_n = rst_n & (scan_mode | ~spi_cs_n);

  // MAC interface handshake, core side
  logic handshake_pending;
  logic handshake_request;
  logic handshake_ack;
  logic handshake_busy;
  logic handshake_start;

  assign handshake_start = dp_reset_start | mac_reset_start;
  assign handshake_busy = handshake_pending | handshake_request | handshake_ack;

  // The request resets to 1 so that the chip reset also runs the handshake
  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      handshake_pending <= 1'b0;
      handshake_request <= 1'b1;
    end else begin
      if (handshake_request && handshake_ack) begin
        handshake_request <= 1'b0;
      end else if ((handshake_start || handshake_pending) && !handshake_request && !handshake_ack) begin
        handshake_request <= 1'b1;
      end

      if (handshake_start && (handshake_request || handshake_ack)) begin
        handshake_pending <= 1'b1;
      end else if (!handshake_request && !handshake_ack) begin
        handshake_pending <= 1'b0;
      end
    end
  end

  // MAC interface handshake, MAC side
  logic mac_request;
  logic mac_side_in_reset;

  sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (mac_clk_g),
    .rst_n (rst_mac_n),
    .d     (handshake_request),
    .q     (mac_request)
  );

  always_ff @(posedge mac_clk_g or negedge rst_mac_n) begin
    if (!rst_mac_n) begin
      mac_side_in_reset <= 1'b1;
    end else begin
      mac_side_in_reset <= mac_request;
    end
  end

  sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (core_clk),
    .rst_n (rst_core_n),
    .d     (mac_side_in_reset),
    .q     (handshake_ack)
  );

  // Soft reset state
  logic dp_active;
  logic mac_active;

  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      dp_active <= 1'b0;
      mac_active <= 1'b0;
    end else begin
      if (dp_reset_start) begin
        dp_active <= 1'b1;
      end else if (!handshake_busy) begin
        dp_active <= 1'b0;
      end

      if (mac_reset_start) begin
        mac_active <= 1'b1;
      end else if (!handshake_busy) begin
        mac_active <= 1'b0;
      end
    end
  end

  assign dp_reset_busy = dp_active;
  assign mac_reset_busy = mac_active;

  // Reset outputs
  logic dp_release;
  logic macif_core_release;

  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      dp_release <= 1'b0;
      macif_core_release <= 1'b0;
    end else begin
      dp_release <= !(dp_active || dp_reset_start);
      macif_core_release <= !(handshake_busy || handshake_start);
    end
  end

  // Scan drives every reset straight from the pin
  logic macif_mac_release;

  assign macif_mac_release = ~mac_side_in_reset;

  reset_mux u_dp_scan_mux (
    .rst0_n    (dp_release),
    .rst1_n    (rst_n),
    .select    (scan_mode),
    .rst_out_n (rst_dp_n)
  );

  reset_mux u_macif_core_scan_mux (
    .rst0_n    (macif_core_release),
    .rst1_n    (rst_n),
    .select    (scan_mode),
    .rst_out_n (rst_macif_core_n)
  );

  reset_mux u_macif_mac_scan_mux (
    .rst0_n    (macif_mac_release),
    .rst1_n    (rst_n),
    .select    (scan_mode),
    .rst_out_n (rst_macif_mac_n)
  );

endmodule
