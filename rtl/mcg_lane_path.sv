// Path-state loop: two state arrays split by path parity and two FMA pipes.
//
// Each frame reads the even path's entry from array 0 in phase 0 and the odd
// path's from array 1 in phase 2. The four values of an entry pass through the
// two pipes in two cycles (x and tv on pipe 0, ts and tr on pipe 1) and are
// written back 14 cycles after their read, in the phase that the array does
// not read. The entry with the smallest new x of each path-step is kept for
// the barrier and coupon observations and, in the last time step, for the
// payoff.
module mcg_lane_path
  import mcg_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic [1:0]      phase,

  input  logic [4:0]      token_valid,
  input  logic [4:0][4:0] token_pair,
  input  logic [4:0][2:0] token_under,
  input  logic [4:0]      token_first_step,
  input  logic [4:0]      token_first_under,
  input  logic [63:0]     token_normal,

  input  logic [31:0]     level_barrier,
  input  logic [31:0]     level_coupon,
  input  logic [31:0]     sqrt_dt,
  input  logic [31:0]     dt,
  input  logic [31:0]     m_price,
  input  logic [31:0]     m_spot,
  input  logic [31:0]     m_vol,
  input  logic [31:0]     m_rate,
  input  logic [7:0][31:0] x_start,
  input  logic [7:0][31:0] a_price,
  input  logic [7:0][31:0] b_price,
  input  logic [7:0][31:0] b_vol,

  // underlying with the smallest new x, {tr, tv, ts, x}
  output logic [127:0]    worst_even,
  output logic [127:0]    worst_odd,

  // barrier and coupon observations of the path-step
  output logic            below_even,
  output logic            above_even,
  output logic            below_odd,
  output logic            above_odd
);

  localparam logic [31:0] FP_ZERO = 32'h0000_0000;
  localparam logic [31:0] FP_ONE = 32'h3F80_0000;

  if (FMA_PIPES != 2) begin : g_pipes
    $error("mcg_lane_path schedules exactly two FMA pipes per lane");
  end

  // order key of a real value: -0 and +0 meet, NaN is handled by the callers
  function automatic logic [31:0] order_key(input logic [31:0] value);
    if (value[30:0] == 31'd0) begin
      return 32'h8000_0000;
    end else if (value[31]) begin
      return ~value;
    end else begin
      return value | 32'h8000_0000;
    end
  endfunction

  function automatic logic is_nan(input logic [31:0] value);
    return value[30:23] == 8'hFF && value[22:0] != 23'd0;
  endfunction

  function automatic logic fp_less(input logic [31:0] left, input logic [31:0] right);
    return !is_nan(left) && !is_nan(right) && order_key(left) < order_key(right);
  endfunction

  function automatic logic fp_less_equal(input logic [31:0] left, input logic [31:0] right);
    return !is_nan(left) && !is_nan(right) && order_key(left) <= order_key(right);
  endfunction

  logic [127:0] read_data_even;
  logic [127:0] read_data_odd;
  logic [127:0] entry_even;
  logic [127:0] entry_odd;
  logic [31:0]  normal_odd;

  logic [127:0] state_now;
  logic [2:0]   under_now;
  logic         start_now;
  logic [31:0]  normal_now;
  logic         second_half;

  logic [31:0]  op0_v;
  logic [31:0]  op0_m;
  logic [31:0]  op0_a;
  logic [31:0]  op0_z;
  logic [31:0]  op0_b;
  logic [31:0]  op1_v;
  logic [31:0]  op1_m;
  logic [31:0]  op1_a;
  logic [31:0]  op1_z;
  logic [31:0]  op1_b;
  logic [31:0]  result0;
  logic [31:0]  result1;

  logic [127:0] pack_even;
  logic [127:0] pack_odd;
  logic         take_even;
  logic         take_odd;
  logic         take_even_q;
  logic         take_odd_q;

  // state arrays
  mcg_sram_256x128 u_state_even (
    .clk     (clk),
    .rd_en   (phase == 2'd0 && token_valid[0] && !token_first_step[0]),
    .rd_addr ({token_pair[0], token_under[0]}),
    .wr_en   (phase == 2'd2 && token_valid[3]),
    .wr_addr ({token_pair[3], token_under[3]}),
    .wr_data (pack_even),
    .rd_data (read_data_even)
  );

  mcg_sram_256x128 u_state_odd (
    .clk     (clk),
    .rd_en   (phase == 2'd2 && token_valid[0] && !token_first_step[0]),
    .rd_addr ({token_pair[0], token_under[0]}),
    .wr_en   (phase == 2'd0 && token_valid[4]),
    .wr_addr ({token_pair[4], token_under[4]}),
    .wr_data (pack_odd),
    .rd_data (read_data_odd)
  );

  // read registers
  always_ff @(posedge clk) begin
    if (phase == 2'd1) begin
      entry_even <= read_data_even;
    end
    if (phase == 2'd3) begin
      entry_odd <= read_data_odd;
      normal_odd <= token_normal[63:32];
    end
  end

  // operand select: even entry in phases 2 and 3, odd entry in 0 and 1
  assign second_half = phase[0];

  always_comb begin
    if (phase[1]) begin
      state_now = entry_even;
      under_now = token_under[0];
      start_now = token_first_step[0];
      normal_now = token_normal[31:0];
    end else begin
      state_now = entry_odd;
      under_now = token_under[1];
      start_now = token_first_step[1];
      normal_now = normal_odd;
    end
  end

  always_ff @(posedge clk) begin
    op0_z <= normal_now;
    op1_z <= normal_now;
    if (!second_half) begin
      op0_v <= start_now ? x_start[under_now] : state_now[31:0];
      op0_m <= m_price;
      op0_a <= a_price[under_now];
      op0_b <= b_price[under_now];
      op1_v <= start_now ? FP_ONE : state_now[63:32];
      op1_m <= m_spot;
      op1_a <= FP_ZERO;
      op1_b <= FP_ZERO;
    end else begin
      op0_v <= start_now ? FP_ZERO : state_now[95:64];
      op0_m <= m_vol;
      op0_a <= sqrt_dt;
      op0_b <= b_vol[under_now];
      op1_v <= start_now ? FP_ZERO : state_now[127:96];
      op1_m <= m_rate;
      op1_a <= FP_ZERO;
      op1_b <= dt;
    end
  end

  mcg_fma_pipe u_pipe0 (
    .clk    (clk),
    .v      (op0_v),
    .m      (op0_m),
    .a      (op0_a),
    .z      (op0_z),
    .b      (op0_b),
    .result (result0)
  );

  mcg_fma_pipe u_pipe1 (
    .clk    (clk),
    .v      (op1_v),
    .m      (op1_m),
    .a      (op1_a),
    .z      (op1_z),
    .b      (op1_b),
    .result (result1)
  );

  // write-back registers: even results leave the pipes in phases 3 and 0,
  // odd ones in phases 1 and 2
  always_ff @(posedge clk) begin
    case (phase)
      2'd3: pack_even[63:0] <= {result1, result0};
      2'd0: pack_even[127:64] <= {result1, result0};
      2'd1: pack_odd[63:0] <= {result1, result0};
      default: pack_odd[127:64] <= {result1, result0};
    endcase
  end

  // Smallest new x of each path-step, ties to the lowest underlying. It is
  // kept in every step because the barrier and coupon observations use it,
  // and in the last step it also chooses the payoff's worst underlying.
  assign take_even = token_first_under[2] || fp_less(result0, worst_even[31:0]);
  assign take_odd = token_first_under[3] || fp_less(result0, worst_odd[31:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_even_q <= 1'b0;
      take_odd_q <= 1'b0;
    end else begin
      if (phase == 2'd3) begin
        take_even_q <= token_valid[2] && take_even;
      end
      if (phase == 2'd1) begin
        take_odd_q <= token_valid[3] && take_odd;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 2'd3 && token_valid[2] && take_even) begin
      worst_even[63:0] <= {result1, result0};
    end
    if (phase == 2'd0 && take_even_q) begin
      worst_even[127:64] <= {result1, result0};
    end
    if (phase == 2'd1 && token_valid[3] && take_odd) begin
      worst_odd[63:0] <= {result1, result0};
    end
    if (phase == 2'd2 && take_odd_q) begin
      worst_odd[127:64] <= {result1, result0};
    end
  end

  // barrier (xmin <= lb) and coupon (xmin >= lc) observations
  assign below_even = fp_less_equal(worst_even[31:0], level_barrier);
  assign above_even = fp_less_equal(level_coupon, worst_even[31:0]);
  assign below_odd = fp_less_equal(worst_odd[31:0], level_barrier);
  assign above_odd = fp_less_equal(level_coupon, worst_odd[31:0]);

endmodule
