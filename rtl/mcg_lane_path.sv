// Path-state loop: two state arrays split by path parity and the FMA pipes.
//
// Each frame reads the even path's entry from array 0 in phase 0 and the odd
// path's from array 1 half a frame later. The four values of an entry pass
// through the pipes in 4 / FMA_PIPES cycles (with two pipes, x and tv on pipe 0
// and ts and tr on pipe 1) and are written back 14 or 15 cycles after their
// read, in a phase that the array does not read. The entry with the smallest
// new x of each path-step is kept for the barrier and coupon observations
// and, in the last time step, for the payoff.
module mcg_lane_path
  import mcg_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic [$clog2(FRAME_CYCLES)-1:0] phase,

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
  localparam int F = FRAME_CYCLES;
  localparam int PB = $clog2(FRAME_CYCLES);

  // cycles an entry spends entering the pipes, and the schedule in cycles
  // from the even read; the odd side runs SPAN cycles later
  localparam int SPAN = 4 / FMA_PIPES;
  localparam int READ_ODD = SPAN;
  localparam int ENTRY_EVEN = 1;
  localparam int ENTRY_ODD = SPAN + 1;
  localparam int OPERAND = 2;
  localparam int RESULT = 11;
  localparam int WRITE_EVEN = FMA_PIPES == 2 ? 14 : 15;
  localparam int WRITE_ODD = WRITE_EVEN + (FMA_PIPES == 2 ? 2 : 4);

  if (FMA_PIPES != 1 && FMA_PIPES != 2) begin : g_pipes
    $error("mcg_lane_path schedules one or two FMA pipes per lane");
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

  function automatic logic at(input logic [PB-1:0] now, input int cycle);
    return now == PB'(cycle % F);
  endfunction

  logic [127:0] read_data_even;
  logic [127:0] read_data_odd;
  logic [127:0] entry_even;
  logic [127:0] entry_odd;
  logic [31:0]  normal_odd;
  logic [2:0]   under_odd;
  logic         start_odd;

  logic [PB-1:0] offset;
  logic          side;
  logic [1:0]    group;
  logic [127:0]  state_now;
  logic [2:0]    under_now;
  logic          start_now;
  logic [31:0]   normal_now;

  logic [FMA_PIPES-1:0][31:0] op_v;
  logic [FMA_PIPES-1:0][31:0] op_m;
  logic [FMA_PIPES-1:0][31:0] op_a;
  logic [FMA_PIPES-1:0][31:0] op_z;
  logic [FMA_PIPES-1:0][31:0] op_b;
  logic [FMA_PIPES-1:0][31:0] result;
  logic [31:0]  result_x;

  logic [PB-1:0] result_offset;
  logic          result_side;
  logic [1:0]    result_group;
  logic [127:0]  pack_even;
  logic [127:0]  pack_odd;
  logic          take_even;
  logic          take_odd;
  logic          take_even_q;
  logic          take_odd_q;
  logic          first_even;
  logic          first_odd;
  logic          valid_even;
  logic          valid_odd;

  // state arrays
  mcg_sram_256x128 u_state_even (
    .clk     (clk),
    .rst_n   (rst_n),
    .rd_en   (at(phase, 0) && token_valid[0] && !token_first_step[0]),
    .rd_addr ({token_pair[0], token_under[0]}),
    .wr_en   (at(phase, WRITE_EVEN) && token_valid[WRITE_EVEN / F]),
    .wr_addr ({token_pair[WRITE_EVEN / F], token_under[WRITE_EVEN / F]}),
    .wr_data (pack_even),
    .rd_data (read_data_even)
  );

  mcg_sram_256x128 u_state_odd (
    .clk     (clk),
    .rst_n   (rst_n),
    .rd_en   (at(phase, READ_ODD) && token_valid[0] && !token_first_step[0]),
    .rd_addr ({token_pair[0], token_under[0]}),
    .wr_en   (at(phase, WRITE_ODD) && token_valid[WRITE_ODD / F]),
    .wr_addr ({token_pair[WRITE_ODD / F], token_under[WRITE_ODD / F]}),
    .wr_data (pack_odd),
    .rd_data (read_data_odd)
  );

  // read registers; the odd side's token fields are held past the frame end
  always_ff @(posedge clk) begin
    if (at(phase, ENTRY_EVEN)) begin
      entry_even <= read_data_even;
    end
    if (at(phase, ENTRY_ODD)) begin
      entry_odd <= read_data_odd;
    end
    if (at(phase, 3)) begin
      normal_odd <= token_normal[63:32];
      under_odd <= token_under[0];
      start_odd <= token_first_step[0];
    end
  end

  // operand select: the even entry from phase 2 for SPAN cycles, then the odd
  assign offset = phase - PB'(OPERAND);
  assign side = offset >= PB'(SPAN);
  assign group = 2'(offset % PB'(SPAN));

  always_comb begin
    if (!side) begin
      state_now = entry_even;
      under_now = token_under[0];
      start_now = token_first_step[0];
      normal_now = token_normal[31:0];
    end else begin
      state_now = entry_odd;
      under_now = under_odd;
      start_now = start_odd;
      normal_now = normal_odd;
    end
  end

  // Value v of the entry goes to pipe v % FMA_PIPES in group v / FMA_PIPES.
  for (genvar pipe = 0; pipe < FMA_PIPES; pipe++) begin : g_pipe
    logic [1:0] value;

    assign value = 2'(int'(group) * FMA_PIPES + pipe);

    always_ff @(posedge clk) begin
      op_z[pipe] <= normal_now;
      case (value)
        2'd0: begin
          op_v[pipe] <= start_now ? x_start[under_now] : state_now[31:0];
          op_m[pipe] <= m_price;
          op_a[pipe] <= a_price[under_now];
          op_b[pipe] <= b_price[under_now];
        end
        2'd1: begin
          op_v[pipe] <= start_now ? FP_ONE : state_now[63:32];
          op_m[pipe] <= m_spot;
          op_a[pipe] <= FP_ZERO;
          op_b[pipe] <= FP_ZERO;
        end
        2'd2: begin
          op_v[pipe] <= start_now ? FP_ZERO : state_now[95:64];
          op_m[pipe] <= m_vol;
          op_a[pipe] <= sqrt_dt;
          op_b[pipe] <= b_vol[under_now];
        end
        default: begin
          op_v[pipe] <= start_now ? FP_ZERO : state_now[127:96];
          op_m[pipe] <= m_rate;
          op_a[pipe] <= FP_ZERO;
          op_b[pipe] <= dt;
        end
      endcase
    end

    mcg_fma_pipe u_pipe (
      .clk    (clk),
      .v      (op_v[pipe]),
      .m      (op_m[pipe]),
      .a      (op_a[pipe]),
      .z      (op_z[pipe]),
      .b      (op_b[pipe]),
      .result (result[pipe])
    );
  end

  // write-back registers, filled group by group as the results leave the pipes
  assign result_offset = phase - PB'(RESULT);
  assign result_side = result_offset >= PB'(SPAN);
  assign result_group = 2'(result_offset % PB'(SPAN));
  assign result_x = result[0];

  // Every group has its own write with a constant slice. A slice at a
  // variable offset came out of the Yosys reading as a select at a negative
  // base, which Verilator does not simulate as written.
  always_ff @(posedge clk) begin
    for (int g = 0; g < SPAN; g++) begin
      if (result_group == 2'(g)) begin
        if (!result_side) begin
          pack_even[g * 32 * FMA_PIPES +: 32 * FMA_PIPES] <= result;
        end else begin
          pack_odd[g * 32 * FMA_PIPES +: 32 * FMA_PIPES] <= result;
        end
      end
    end
  end

  // Smallest new x of each path-step, ties to the lowest underlying. It is
  // kept in every step because the barrier and coupon observations use it,
  // and in the last step it also chooses the payoff's worst underlying.
  assign first_even = token_first_under[RESULT / F];
  assign first_odd = token_first_under[(RESULT + SPAN) / F];
  assign valid_even = token_valid[RESULT / F];
  assign valid_odd = token_valid[(RESULT + SPAN) / F];
  assign take_even = first_even || fp_less(result_x, worst_even[31:0]);
  assign take_odd = first_odd || fp_less(result_x, worst_odd[31:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_even_q <= 1'b0;
      take_odd_q <= 1'b0;
    end else begin
      if (at(phase, RESULT)) begin
        take_even_q <= valid_even && take_even;
      end
      if (at(phase, RESULT + SPAN)) begin
        take_odd_q <= valid_odd && take_odd;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (at(phase, RESULT) && valid_even && take_even) begin
      worst_even[32 * FMA_PIPES - 1:0] <= result;
    end
    if (at(phase, RESULT + SPAN) && valid_odd && take_odd) begin
      worst_odd[32 * FMA_PIPES - 1:0] <= result;
    end
    for (int g = 1; g < SPAN; g++) begin
      if (!result_side && result_group == 2'(g) && take_even_q) begin
        worst_even[g * 32 * FMA_PIPES +: 32 * FMA_PIPES] <= result;
      end
      if (result_side && result_group == 2'(g) && take_odd_q) begin
        worst_odd[g * 32 * FMA_PIPES +: 32 * FMA_PIPES] <= result;
      end
    end
  end

  // barrier (xmin <= lb) and coupon (xmin >= lc) observations
  assign below_even = fp_less_equal(worst_even[31:0], level_barrier);
  assign above_even = fp_less_equal(level_coupon, worst_even[31:0]);
  assign below_odd = fp_less_equal(worst_odd[31:0], level_barrier);
  assign above_odd = fp_less_equal(level_coupon, worst_odd[31:0]);

endmodule
