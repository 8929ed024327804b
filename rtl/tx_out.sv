// Output stage with guard replay, raised-cosine window, overlap-add and the AFE output registers.
// Each symbol arrives as 4,096 contiguous samples. Its first G samples are written to the guard
// buffer and replayed straight after sample 4,095. A direct lane carries the arriving symbol and
// a replay lane carries the guard of the one before it, each with its own window weight, and
// the weighted sum is rounded to 12 bits per port (A from the real part, B from the imaginary).
module tx_out (
  input  logic clk,
  input  logic rst_n,
  input  logic rst_clock_n,
  input  logic scan_en,
  input  logic cfg_port_a_en,
  input  logic cfg_port_b_en,
  input  logic [10:0] cfg_guard,
  input  logic [7:0] cfg_beta,
  input  logic in_valid,
  input  logic in_first,
  input  logic [15:0] in_re,
  input  logic [15:0] in_im,
  input  logic [3:0] mem_sel,
  input  logic [9:0] mem_addr,
  input  logic mem_wr,
  input  logic mem_rd,
  input  logic [63:0] mem_wdata,
  input  logic [63:0] mem_wmask,
  output logic mem_rvalid,
  output logic [63:0] mem_rdata,
  output logic idle,
  output logic tx_en_a,
  output logic tx_en_b,
  output logic [11:0] afe_a_data,
  output logic afe_a_clk,
  output logic [11:0] afe_b_data,
  output logic afe_b_clk
);

  localparam logic [3:0] GUARD_MEMORY = 4'd12;
  localparam logic [12:0] FULL_WEIGHT = 13'd4096;

  logic gated_clk;
  logic gate_enable;
  logic busy;

  logic [10:0] guard;
  logic [7:0] beta;
  logic [10:0] fall_start;
  logic [9:0] replay_last;
  logic [9:0] read_last;
  logic [2:0] window_shift;
  logic [2:0] window_shift_next;

  logic input_valid;
  logic [11:0] input_position;
  logic signed [15:0] input_re;
  logic signed [15:0] input_im;

  logic replay_active;
  logic [9:0] replay_position;
  logic replay_start;

  logic read_direct;
  logic read_replay;
  logic read_issue;
  logic [10:0] read_ahead;
  logic [8:0] read_word;

  logic [10:0] fall_offset;
  logic [7:0] rise_index_next;
  logic [7:0] fall_index_next;

  logic lane_active;
  logic signed [15:0] lane_direct_re;
  logic signed [15:0] lane_direct_im;
  logic signed [15:0] lane_replay_re;
  logic signed [15:0] lane_replay_im;
  logic [31:0] replay_odd;
  logic lane_rise;
  logic lane_fall;
  logic [7:0] lane_rise_index;
  logic [7:0] lane_fall_index;
  logic guard_write;
  logic [8:0] guard_write_word;

  logic [12:0] rise_weight;
  logic [12:0] fall_weight;

  logic window_active;
  logic signed [15:0] window_direct_re;
  logic signed [15:0] window_direct_im;
  logic signed [15:0] window_replay_re;
  logic signed [15:0] window_replay_im;
  logic [12:0] window_direct_weight;
  logic [12:0] window_replay_weight;

  logic product_active;
  logic signed [21:0] product_direct_re_low;
  logic signed [21:0] product_direct_re_high;
  logic signed [21:0] product_direct_im_low;
  logic signed [21:0] product_direct_im_high;
  logic signed [21:0] product_replay_re_low;
  logic signed [21:0] product_replay_re_high;
  logic signed [21:0] product_replay_im_low;
  logic signed [21:0] product_replay_im_high;

  logic signed [28:0] sum_a;
  logic signed [28:0] sum_b;
  logic signed [12:0] rounded_a;
  logic signed [12:0] rounded_b;

  logic result_active;
  logic [11:0] result_a;
  logic [11:0] result_b;
  logic out_active;

  logic bus_select;
  logic bus_write;
  logic bus_read;
  logic [2:0] bus_read_delay;

  logic ram_enable;
  logic ram_write;
  logic [8:0] ram_addr;
  logic [63:0] ram_wdata;
  logic [63:0] ram_wmask;
  logic [63:0] guard_macro_rdata;
  logic [63:0] guard_rdata;

  // Idle clock gate
  assign busy = input_valid || replay_active || lane_active || window_active || product_active || result_active;
  assign gate_enable = in_valid || busy || bus_write || bus_read || ram_enable || (|bus_read_delay) || mem_rvalid;
  assign idle = !(in_valid || busy || out_active);

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Settings, which change only while idle
  always_comb begin
    case (cfg_beta)
      8'd8: window_shift_next = 3'd4;
      8'd16: window_shift_next = 3'd3;
      8'd32: window_shift_next = 3'd2;
      8'd64: window_shift_next = 3'd1;
      default: window_shift_next = 3'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      guard <= 11'd32;
      beta <= 8'd0;
      fall_start <= 11'd32;
      replay_last <= 10'd31;
      read_last <= 10'd27;
      window_shift <= 3'd0;
    end else begin
      guard <= cfg_guard;
      beta <= cfg_beta;
      fall_start <= cfg_guard - {3'd0, cfg_beta};
      replay_last <= cfg_guard[9:0] - 10'd1;
      read_last <= cfg_guard[9:0] - 10'd5;
      window_shift <= window_shift_next;
    end
  end

  // Input register and sample position
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_position <= '0;
      input_re <= '0;
      input_im <= '0;
    end else begin
      input_valid <= in_valid;
      input_re <= in_re;
      input_im <= in_im;
      if (in_valid) begin
        input_position <= in_first ? 12'd0 : input_position + 12'd1;
      end
    end
  end

  // Replay position, in step with the input register
  assign replay_start = input_valid && (input_position == 12'd4095);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_active <= 1'b0;
      replay_position <= '0;
    end else if (replay_start) begin
      replay_active <= 1'b1;
      replay_position <= '0;
    end else if (replay_active) begin
      replay_active <= (replay_position != replay_last);
      replay_position <= replay_position + 10'd1;
    end
  end

  // Guard word k is read three positions before its first sample replays, which puts
  // every read on the opposite phase to the writes of any symbol.
  assign read_direct = input_valid && (input_position[11:2] == 10'h3ff) && input_position[0];
  assign read_replay = replay_active && replay_position[0] && (replay_position <= read_last);
  assign read_issue = read_direct || read_replay;
  assign read_ahead = {1'b0, replay_position} + 11'd3;
  assign read_word = read_direct ? {8'd0, input_position[1]} : read_ahead[9:1];

  // Window indices
  assign fall_offset = {1'b0, replay_position} - fall_start;
  assign rise_index_next = {input_position[6:0], 1'b1} << window_shift;
  assign fall_index_next = {fall_offset[6:0], 1'b1} << window_shift;

  // Lane values and window flags
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_active <= 1'b0;
      lane_direct_re <= '0;
      lane_direct_im <= '0;
      lane_replay_re <= '0;
      lane_replay_im <= '0;
      replay_odd <= '0;
      lane_rise <= 1'b0;
      lane_fall <= 1'b0;
      lane_rise_index <= '0;
      lane_fall_index <= '0;
      guard_write <= 1'b0;
      guard_write_word <= '0;
    end else begin
      lane_active <= input_valid || replay_active;
      lane_direct_re <= input_valid ? input_re : '0;
      lane_direct_im <= input_valid ? input_im : '0;
      if (!replay_active) begin
        lane_replay_re <= '0;
        lane_replay_im <= '0;
      end else if (replay_position[0]) begin
        lane_replay_re <= replay_odd[15:0];
        lane_replay_im <= replay_odd[31:16];
      end else begin
        lane_replay_re <= guard_rdata[15:0];
        lane_replay_im <= guard_rdata[31:16];
      end
      if (replay_active && !replay_position[0]) begin
        replay_odd <= guard_rdata[63:32];
      end
      lane_rise <= input_position < {4'd0, beta};
      lane_fall <= {1'b0, replay_position} >= fall_start;
      lane_rise_index <= rise_index_next;
      lane_fall_index <= fall_index_next;
      guard_write <= input_valid && input_position[0] && (input_position < {1'b0, guard});
      guard_write_word <= input_position[9:1];
    end
  end

  // Window weights
  tx_out_window_table u_rise_table (
    .index  (lane_rise_index),
    .weight (rise_weight)
  );

  tx_out_window_table u_fall_table (
    .index  (lane_fall_index),
    .weight (fall_weight)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_active <= 1'b0;
      window_direct_re <= '0;
      window_direct_im <= '0;
      window_replay_re <= '0;
      window_replay_im <= '0;
      window_direct_weight <= '0;
      window_replay_weight <= '0;
    end else begin
      window_active <= lane_active;
      window_direct_re <= lane_direct_re;
      window_direct_im <= lane_direct_im;
      window_replay_re <= lane_replay_re;
      window_replay_im <= lane_replay_im;
      window_direct_weight <= lane_rise ? rise_weight : FULL_WEIGHT;
      window_replay_weight <= lane_fall ? FULL_WEIGHT - fall_weight : FULL_WEIGHT;
    end
  end

  // Weighted samples, as two partial products on the low 6 and high 7 weight bits.
  // A whole 16 x 13 multiply leaves no margin in one cycle at the slow corner.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_active <= 1'b0;
      product_direct_re_low <= '0;
      product_direct_re_high <= '0;
      product_direct_im_low <= '0;
      product_direct_im_high <= '0;
      product_replay_re_low <= '0;
      product_replay_re_high <= '0;
      product_replay_im_low <= '0;
      product_replay_im_high <= '0;
    end else begin
      product_active <= window_active;
      product_direct_re_low <= window_direct_re * signed'({1'b0, window_direct_weight[5:0]});
      product_direct_re_high <= window_direct_re * signed'({1'b0, window_direct_weight[12:6]});
      product_direct_im_low <= window_direct_im * signed'({1'b0, window_direct_weight[5:0]});
      product_direct_im_high <= window_direct_im * signed'({1'b0, window_direct_weight[12:6]});
      product_replay_re_low <= window_replay_re * signed'({1'b0, window_replay_weight[5:0]});
      product_replay_re_high <= window_replay_re * signed'({1'b0, window_replay_weight[12:6]});
      product_replay_im_low <= window_replay_im * signed'({1'b0, window_replay_weight[5:0]});
      product_replay_im_high <= window_replay_im * signed'({1'b0, window_replay_weight[12:6]});
    end
  end

  // Overlap-add, rounding and saturation to 12 bits
  assign sum_a = 29'(product_direct_re_low)
               + (29'(product_direct_re_high) <<< 6)
               + 29'(product_replay_re_low)
               + (29'(product_replay_re_high) <<< 6)
               + 29'sd32768;
  assign sum_b = 29'(product_direct_im_low)
               + (29'(product_direct_im_high) <<< 6)
               + 29'(product_replay_im_low)
               + (29'(product_replay_im_high) <<< 6)
               + 29'sd32768;
  assign rounded_a = sum_a[28:16];
  assign rounded_b = sum_b[28:16];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_active <= 1'b0;
      result_a <= '0;
      result_b <= '0;
    end else begin
      result_active <= product_active;
      if (rounded_a[12] != rounded_a[11]) begin
        result_a <= {rounded_a[12], {11{~rounded_a[12]}}};
      end else begin
        result_a <= rounded_a[11:0];
      end
      if (rounded_b[12] != rounded_b[11]) begin
        result_b <= {rounded_b[12], {11{~rounded_b[12]}}};
      end else begin
        result_b <= rounded_b[11:0];
      end
    end
  end

  // AFE ports
  tx_out_port u_port_a (
    .clk           (clk),
    .rst_chip_n    (rst_clock_n),
    .enable        (cfg_port_a_en && result_active),
    .sample        (result_a),
    .data          (afe_a_data),
    .forwarded_clk (afe_a_clk)
  );

  tx_out_port u_port_b (
    .clk           (clk),
    .rst_chip_n    (rst_clock_n),
    .enable        (cfg_port_b_en && result_active),
    .sample        (result_b),
    .data          (afe_b_data),
    .forwarded_clk (afe_b_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_en_a <= 1'b0;
      tx_en_b <= 1'b0;
      out_active <= 1'b0;
    end else begin
      tx_en_a <= cfg_port_a_en && result_active;
      tx_en_b <= cfg_port_b_en && result_active;
      out_active <= result_active;
    end
  end

  // Memory bus, used only while idle. Word addresses wrap at 512.
  assign bus_select = (mem_sel == GUARD_MEMORY);
  assign bus_write = mem_wr && bus_select;
  assign bus_read = mem_rd && bus_select;

  // Guard buffer inputs from registers
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
      ram_addr <= '0;
      ram_wdata <= '0;
      ram_wmask <= '0;
    end else begin
      ram_enable <= guard_write || read_issue || bus_write || bus_read;
      ram_write <= guard_write || bus_write;
      if (guard_write) begin
        ram_addr <= guard_write_word;
        ram_wdata <= {lane_direct_im, lane_direct_re, window_direct_im, window_direct_re};
        ram_wmask <= '1;
      end else if (read_issue) begin
        ram_addr <= read_word;
      end else if (bus_write || bus_read) begin
        ram_addr <= mem_addr[8:0];
        ram_wdata <= mem_wdata;
        ram_wmask <= mem_wmask;
      end
    end
  end

  sram_1p_512x64 u_guard_buf (
    .clk    (gated_clk),
    .enable (ram_enable),
    .write  (ram_write),
    .addr   (ram_addr),
    .wdata  (ram_wdata),
    .wmask  (ram_wmask),
    .rdata  (guard_macro_rdata)
  );

  // Guard buffer output register at the macro
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      guard_rdata <= '0;
    end else begin
      guard_rdata <= guard_macro_rdata;
    end
  end

  // Memory bus answer, four cycles after the request
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_read_delay <= '0;
      mem_rvalid <= 1'b0;
      mem_rdata <= '0;
    end else begin
      bus_read_delay <= {bus_read_delay[1:0], bus_read};
      mem_rvalid <= bus_read_delay[2];
      mem_rdata <= bus_read_delay[2] ? guard_rdata : '0;
    end
  end

endmodule
