// 4,096-point IFFT of radix 2^FFT_RADIX_LOG2 at one sample a cycle, built as
// twelve radix-2 single-path delay feedback stages in groups of
// FFT_RADIX_LOG2. Positions enter in bit-reversed order and leave in natural
// order. A rotation stands at each group entry and ahead of every stage from
// the third of a group on. Delay lines of 64 samples and more are SRAMs, which
// the memory bus reaches while the IFFT is idle.
module ifft #(
  parameter int FFT_RADIX_LOG2 = 3
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic in_valid,
  input  logic in_first,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,

  output logic out_valid,
  output logic out_first,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im,
  output logic idle,

  input  logic [3:0] mem_sel,
  input  logic [9:0] mem_addr,
  input  logic mem_wr,
  input  logic mem_rd,
  input  logic [63:0] mem_wdata,
  input  logic [63:0] mem_wmask,
  output logic mem_rvalid,
  output logic [63:0] mem_rdata
);

  localparam int STAGES = 12;

  // Stage groups
  function automatic int first_stage(int stage);
    return ((stage - 1) / FFT_RADIX_LOG2) * FFT_RADIX_LOG2 + 1;
  endfunction

  function automatic int last_stage(int stage);
    int last;
    last = first_stage(stage) + FFT_RADIX_LOG2 - 1;
    return last > STAGES ? STAGES : last;
  endfunction

  function automatic bit rotated(int stage);
    int jj;
    jj = stage - first_stage(stage) + 1;
    return (jj == 1 && stage > 1) || jj >= 3;
  endfunction

  function automatic bit twiddle_memory(int stage);
    return stage > 1 && stage == first_stage(stage) && last_stage(stage) == STAGES;
  endfunction

  function automatic int memory_stage();
    for (int stage = 2; stage <= STAGES; stage++) begin
      if (twiddle_memory(stage)) begin
        return stage;
      end
    end
    return 0;
  endfunction

  // Twiddle pipeline depth of the rotation ahead of a stage. Tables of more
  // than 17 entries take a second cycle.
  function automatic int lead(int stage);
    int jj;
    int step_log2;
    if (stage > STAGES || !rotated(stage)) begin
      return 0;
    end
    if (twiddle_memory(stage)) begin
      return 5;
    end
    jj = stage - first_stage(stage) + 1;
    if (jj == 3) begin
      return 2;
    end
    step_log2 = jj == 1 ? STAGES - last_stage(stage) : STAGES - jj;
    return step_log2 < 5 ? 3 : 2;
  endfunction

  logic clk_gated;
  logic running;
  logic clock_enable;
  logic mask_low;
  logic mask_high;
  logic access_q;
  logic [2:0] read_q;
  logic [2:0][3:0] read_select_q;

  logic input_valid;
  logic input_first;
  logic signed [15:0] input_re;
  logic signed [15:0] input_im;
  logic [STAGES:1] link_valid;
  logic [STAGES:1] link_first;
  logic signed [15:0] link_re [STAGES+1];
  logic signed [15:0] link_im [STAGES+1];
  logic [STAGES:1] stage_valid;
  logic [STAGES:1] stage_first;
  logic signed [15:0] stage_re [STAGES+1];
  logic signed [15:0] stage_im [STAGES+1];
  logic [STAGES:1] stage_ahead;
  logic [STAGES:1] stage_active;
  logic [STAGES:1] rotation_active;
  logic [31:0] delay_in [STAGES+1];
  logic [31:0] delay_out [STAGES+1];

  logic [7:0] rotation_address [STAGES+1];
  logic [7:0] twiddle_address;
  logic [47:0] twiddle_word;

  // Clock gate, open while samples or memory accesses are in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= in_valid || input_valid || |stage_active || |rotation_active;
    end
  end

  assign idle = !running;
  assign clock_enable = running || in_valid || mem_wr || mem_rd || access_q || |read_q;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_gated)
  );

  // Input register
  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_first <= 1'b0;
    end else begin
      input_valid <= in_valid;
      input_first <= in_valid && in_first;
    end
  end

  always_ff @(posedge clk_gated) begin
    input_re <= in_re;
    input_im <= in_im;
  end

  // Stages and rotations
  for (genvar s = 1; s <= STAGES; s++) begin : gen_stage
    if (rotated(s)) begin : gen_rotation
      ifft_rotation #(
        .STAGE          (s),
        .FIRST_STAGE    (first_stage(s)),
        .LAST_STAGE     (last_stage(s)),
        .TWIDDLE_MEMORY (twiddle_memory(s)),
        .LEAD           (lead(s))
      ) u_rotation (
        .clk             (clk_gated),
        .rst_n           (rst_n),
        .ahead           (stage_ahead[s-1]),
        .in_valid        (stage_valid[s-1]),
        .in_first        (stage_first[s-1]),
        .in_re           (stage_re[s-1]),
        .in_im           (stage_im[s-1]),
        .out_valid       (link_valid[s]),
        .out_first       (link_first[s]),
        .out_re          (link_re[s]),
        .out_im          (link_im[s]),
        .active          (rotation_active[s]),
        .twiddle_address (rotation_address[s]),
        .twiddle_word    (twiddle_word)
      );
    end else begin : gen_direct
      if (s > 1) begin : gen_link
        assign link_valid[s] = stage_valid[s-1];
        assign link_first[s] = stage_first[s-1];
        assign link_re[s] = stage_re[s-1];
        assign link_im[s] = stage_im[s-1];
      end else begin : gen_input
        assign link_valid[s] = input_valid;
        assign link_first[s] = input_first;
        assign link_re[s] = input_re;
        assign link_im[s] = input_im;
      end

      assign rotation_active[s] = 1'b0;
    end

    ifft_stage #(
      .STAGE  (s),
      .TURN_J (s - first_stage(s) == 1),
      .AHEAD  (lead(s + 1))
    ) u_stage (
      .clk       (clk_gated),
      .rst_n     (rst_n),
      .in_valid  (link_valid[s]),
      .in_first  (link_first[s]),
      .in_re     (link_re[s]),
      .in_im     (link_im[s]),
      .delay_in  (delay_in[s]),
      .delay_out (delay_out[s]),
      .out_valid (stage_valid[s]),
      .out_first (stage_first[s]),
      .out_re    (stage_re[s]),
      .out_im    (stage_im[s]),
      .out_ahead (stage_ahead[s]),
      .active    (stage_active[s])
    );

    if (s <= 6) begin : gen_flops
      ifft_delay_flops #(
        .DEPTH (1 << (s - 1))
      ) u_delay (
        .clk       (clk_gated),
        .delay_in  (delay_in[s]),
        .delay_out (delay_out[s])
      );
    end
  end

  assign out_valid = stage_valid[STAGES];
  assign out_first = stage_first[STAGES];
  assign out_re = stage_re[STAGES];
  assign out_im = stage_im[STAGES];

  // Memory bus. Items arrive in 32-bit halves, so each memory keeps one
  // write enable per half. A read is answered three cycles after mem_rd.
  assign mask_low = |mem_wmask[31:0];
  assign mask_high = |mem_wmask[63:32];

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      access_q <= 1'b0;
      read_q <= '0;
    end else begin
      access_q <= mem_wr || mem_rd;
      read_q <= {read_q[1:0], mem_rd && mem_sel >= 4'd5 && mem_sel <= 4'd11};
    end
  end

  always_ff @(posedge clk_gated) begin
    read_select_q <= {read_select_q[1:0], mem_sel};
  end

  // Stage 12 delay line
  logic delay_2048_enable;
  logic delay_2048_write;
  logic [9:0] delay_2048_address;
  logic [63:0] delay_2048_wdata;
  logic [63:0] delay_2048_wmask;
  logic [63:0] delay_2048_rdata;
  logic [63:0] delay_2048_word;

  ifft_delay_sram #(
    .DEPTH_LOG2   (11),
    .ADDRESS_BITS (10)
  ) u_delay_line_2048 (
    .clk              (clk_gated),
    .rst_n            (rst_n),
    .running          (running),
    .delay_in         (delay_in[12]),
    .delay_out        (delay_out[12]),
    .access_write     (mem_wr && mem_sel == 4'd5),
    .access_read      (mem_rd && mem_sel == 4'd5),
    .access_address   (mem_addr),
    .access_wdata     (mem_wdata),
    .access_mask_low  (mask_low),
    .access_mask_high (mask_high),
    .access_rdata     (delay_2048_word),
    .sram_enable      (delay_2048_enable),
    .sram_write       (delay_2048_write),
    .sram_address     (delay_2048_address),
    .sram_wdata       (delay_2048_wdata),
    .sram_wmask       (delay_2048_wmask),
    .sram_rdata       (delay_2048_rdata)
  );

  sram_1p_1024x64 u_delay_2048 (
    .clk    (clk_gated),
    .enable (delay_2048_enable),
    .write  (delay_2048_write),
    .addr   (delay_2048_address),
    .wdata  (delay_2048_wdata),
    .wmask  (delay_2048_wmask),
    .rdata  (delay_2048_rdata)
  );

  // Stage 11 delay line
  logic delay_1024_enable;
  logic delay_1024_write;
  logic [8:0] delay_1024_address;
  logic [63:0] delay_1024_wdata;
  logic [63:0] delay_1024_wmask;
  logic [63:0] delay_1024_rdata;
  logic [63:0] delay_1024_word;

  ifft_delay_sram #(
    .DEPTH_LOG2   (10),
    .ADDRESS_BITS (9)
  ) u_delay_line_1024 (
    .clk              (clk_gated),
    .rst_n            (rst_n),
    .running          (running),
    .delay_in         (delay_in[11]),
    .delay_out        (delay_out[11]),
    .access_write     (mem_wr && mem_sel == 4'd6),
    .access_read      (mem_rd && mem_sel == 4'd6),
    .access_address   (mem_addr),
    .access_wdata     (mem_wdata),
    .access_mask_low  (mask_low),
    .access_mask_high (mask_high),
    .access_rdata     (delay_1024_word),
    .sram_enable      (delay_1024_enable),
    .sram_write       (delay_1024_write),
    .sram_address     (delay_1024_address),
    .sram_wdata       (delay_1024_wdata),
    .sram_wmask       (delay_1024_wmask),
    .sram_rdata       (delay_1024_rdata)
  );

  sram_1p_512x64 u_delay_1024 (
    .clk    (clk_gated),
    .enable (delay_1024_enable),
    .write  (delay_1024_write),
    .addr   (delay_1024_address),
    .wdata  (delay_1024_wdata),
    .wmask  (delay_1024_wmask),
    .rdata  (delay_1024_rdata)
  );

  // Stage 10 delay line
  logic delay_512_enable;
  logic delay_512_write;
  logic [7:0] delay_512_address;
  logic [63:0] delay_512_wdata;
  logic [63:0] delay_512_wmask;
  logic [63:0] delay_512_rdata;
  logic [63:0] delay_512_word;

  ifft_delay_sram #(
    .DEPTH_LOG2   (9),
    .ADDRESS_BITS (8)
  ) u_delay_line_512 (
    .clk              (clk_gated),
    .rst_n            (rst_n),
    .running          (running),
    .delay_in         (delay_in[10]),
    .delay_out        (delay_out[10]),
    .access_write     (mem_wr && mem_sel == 4'd7),
    .access_read      (mem_rd && mem_sel == 4'd7),
    .access_address   (mem_addr),
    .access_wdata     (mem_wdata),
    .access_mask_low  (mask_low),
    .access_mask_high (mask_high),
    .access_rdata     (delay_512_word),
    .sram_enable      (delay_512_enable),
    .sram_write       (delay_512_write),
    .sram_address     (delay_512_address),
    .sram_wdata       (delay_512_wdata),
    .sram_wmask       (delay_512_wmask),
    .sram_rdata       (delay_512_rdata)
  );

  sram_1p_256x64 u_delay_512 (
    .clk    (clk_gated),
    .enable (delay_512_enable),
    .write  (delay_512_write),
    .addr   (delay_512_address),
    .wdata  (delay_512_wdata),
    .wmask  (delay_512_wmask),
    .rdata  (delay_512_rdata)
  );

  // Stage 9 delay line
  logic delay_256_write;
  logic [7:0] delay_256_write_address;
  logic [31:0] delay_256_wdata;
  logic delay_256_read;
  logic [7:0] delay_256_read_address;
  logic [31:0] delay_256_rdata;
  logic [31:0] delay_256_word;

  ifft_delay_2port u_delay_line_256 (
    .clk                (clk_gated),
    .rst_n              (rst_n),
    .running            (running),
    .delay_in           (delay_in[9]),
    .delay_out          (delay_out[9]),
    .access_write       (mem_wr && mem_sel == 4'd8),
    .access_read        (mem_rd && mem_sel == 4'd8),
    .access_address     (mem_addr),
    .access_wdata       (mem_wdata[31:0]),
    .access_mask_low    (mask_low),
    .access_rdata       (delay_256_word),
    .sram_write         (delay_256_write),
    .sram_write_address (delay_256_write_address),
    .sram_wdata         (delay_256_wdata),
    .sram_read          (delay_256_read),
    .sram_read_address  (delay_256_read_address),
    .sram_rdata         (delay_256_rdata)
  );

  sram_2p_256x32 u_delay_256 (
    .clk        (clk_gated),
    .write      (delay_256_write),
    .write_addr (delay_256_write_address),
    .wdata      (delay_256_wdata),
    .read       (delay_256_read),
    .read_addr  (delay_256_read_address),
    .rdata      (delay_256_rdata)
  );

  // Stage 8 delay line
  logic delay_128_enable;
  logic delay_128_write;
  logic [5:0] delay_128_address;
  logic [63:0] delay_128_wdata;
  logic [63:0] delay_128_wmask;
  logic [63:0] delay_128_rdata;
  logic [63:0] delay_128_word;

  ifft_delay_sram #(
    .DEPTH_LOG2   (7),
    .ADDRESS_BITS (6)
  ) u_delay_line_128 (
    .clk              (clk_gated),
    .rst_n            (rst_n),
    .running          (running),
    .delay_in         (delay_in[8]),
    .delay_out        (delay_out[8]),
    .access_write     (mem_wr && mem_sel == 4'd9),
    .access_read      (mem_rd && mem_sel == 4'd9),
    .access_address   (mem_addr),
    .access_wdata     (mem_wdata),
    .access_mask_low  (mask_low),
    .access_mask_high (mask_high),
    .access_rdata     (delay_128_word),
    .sram_enable      (delay_128_enable),
    .sram_write       (delay_128_write),
    .sram_address     (delay_128_address),
    .sram_wdata       (delay_128_wdata),
    .sram_wmask       (delay_128_wmask),
    .sram_rdata       (delay_128_rdata)
  );

  sram_1p_64x64 u_delay_128 (
    .clk    (clk_gated),
    .enable (delay_128_enable),
    .write  (delay_128_write),
    .addr   (delay_128_address),
    .wdata  (delay_128_wdata),
    .wmask  (delay_128_wmask),
    .rdata  (delay_128_rdata)
  );

  // Stage 7 delay line
  logic delay_64_enable;
  logic delay_64_write;
  logic [5:0] delay_64_address;
  logic [63:0] delay_64_wdata;
  logic [63:0] delay_64_wmask;
  logic [63:0] delay_64_rdata;
  logic [63:0] delay_64_word;

  ifft_delay_sram #(
    .DEPTH_LOG2   (6),
    .ADDRESS_BITS (6)
  ) u_delay_line_64 (
    .clk              (clk_gated),
    .rst_n            (rst_n),
    .running          (running),
    .delay_in         (delay_in[7]),
    .delay_out        (delay_out[7]),
    .access_write     (mem_wr && mem_sel == 4'd10),
    .access_read      (mem_rd && mem_sel == 4'd10),
    .access_address   (mem_addr),
    .access_wdata     (mem_wdata),
    .access_mask_low  (mask_low),
    .access_mask_high (mask_high),
    .access_rdata     (delay_64_word),
    .sram_enable      (delay_64_enable),
    .sram_write       (delay_64_write),
    .sram_address     (delay_64_address),
    .sram_wdata       (delay_64_wdata),
    .sram_wmask       (delay_64_wmask),
    .sram_rdata       (delay_64_rdata)
  );

  sram_1p_64x64 u_delay_64 (
    .clk    (clk_gated),
    .enable (delay_64_enable),
    .write  (delay_64_write),
    .addr   (delay_64_address),
    .wdata  (delay_64_wdata),
    .wmask  (delay_64_wmask),
    .rdata  (delay_64_rdata)
  );

  // Twiddles, read by the last group's entry rotation
  logic twiddle_enable;
  logic twiddle_write;
  logic [7:0] twiddle_sram_address;
  logic [47:0] twiddle_wdata;
  logic [47:0] twiddle_wmask;
  logic [47:0] twiddle_rdata;

  assign twiddle_address = rotation_address[memory_stage()];

  ifft_twiddle_memory u_twiddle_memory (
    .clk              (clk_gated),
    .rst_n            (rst_n),
    .running          (running),
    .read_address     (twiddle_address),
    .read_word        (twiddle_word),
    .access_write     (mem_wr && mem_sel == 4'd11),
    .access_read      (mem_rd && mem_sel == 4'd11),
    .access_address   (mem_addr),
    .access_wdata     (mem_wdata[47:0]),
    .access_mask_low  (mask_low),
    .access_mask_high (mask_high),
    .sram_enable      (twiddle_enable),
    .sram_write       (twiddle_write),
    .sram_address     (twiddle_sram_address),
    .sram_wdata       (twiddle_wdata),
    .sram_wmask       (twiddle_wmask),
    .sram_rdata       (twiddle_rdata)
  );

  sram_1p_256x48 u_twiddle (
    .clk    (clk_gated),
    .enable (twiddle_enable),
    .write  (twiddle_write),
    .addr   (twiddle_sram_address),
    .wdata  (twiddle_wdata),
    .wmask  (twiddle_wmask),
    .rdata  (twiddle_rdata)
  );

  // Read answer, zero when not answering so that answers can be ORed
  logic [63:0] read_data;

  always_comb begin
    case (read_select_q[2])
      4'd5: read_data = delay_2048_word;
      4'd6: read_data = delay_1024_word;
      4'd7: read_data = delay_512_word;
      4'd8: read_data = {32'd0, delay_256_word};
      4'd9: read_data = delay_128_word;
      4'd10: read_data = delay_64_word;
      4'd11: read_data = {16'd0, twiddle_word};
      default: read_data = '0;
    endcase
  end

  assign mem_rvalid = read_q[2];
  assign mem_rdata = mem_rvalid ? read_data : '0;

endmodule
