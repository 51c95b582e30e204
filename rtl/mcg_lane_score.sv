// Likelihood-ratio scores, knock-in flag and coupon count per path.
//
// The normals of a frame are converted to Q3.12 and held, so the score work
// of a pair lines up with the barrier and coupon observations of the
// path-state loop. The even and the odd path take turns on one set of
// two-stage multipliers, and their products are summed over the underlyings
// of the path-step. After the last underlying each path's 64x256 word is
// read, updated with the sums, the cross term, the knock-in flag and the
// coupon count, and written back two cycles later.
module mcg_lane_score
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
  input  logic [4:0]      token_last_step,
  input  logic [4:0]      token_last_under,
  input  logic [4:0]      token_last_pair,
  input  logic [4:0]      token_last_batch,
  input  logic [4:0]      token_observe,
  input  logic [63:0]     token_normal,

  input  logic [47:0]     k_vega,
  input  logic [4:0]      shift_y,
  input  logic [4:0]      shift_e,
  input  logic [7:0][63:0] score_linear,
  input  logic [7:0][63:0] score_cross,

  input  logic            below_even,
  input  logic            above_even,
  input  logic            below_odd,
  input  logic            above_odd,

  // updated word {H, n[6:0], aV, aR, aS}, and the path record it ends
  output logic [151:0]    score_word,
  output logic            record_valid,
  output logic            record_odd,
  output logic            record_last_pair,
  output logic            record_last_batch
);

  localparam int F = FRAME_CYCLES;
  localparam int PB = $clog2(FRAME_CYCLES);

  // Cycles from the path-state read of the frame at which each side's
  // multiplier operands are loaded. The rest of the schedule follows them:
  // products 3 cycles on, cross-term operands 4, path word read 5, update 6
  // and write 7. The odd side is placed so that its update comes after the
  // path-state loop has found its smallest x.
  localparam int LOAD_EVEN = FMA_PIPES == 2 ? 7 : 9;
  localparam int LOAD_ODD = FMA_PIPES == 2 ? 8 : 13;
  localparam int LINEAR_EVEN = LOAD_EVEN + 3;
  localparam int LINEAR_ODD = LOAD_ODD + 3;
  localparam int SAT_ODD = LOAD_ODD + 4;
  localparam int QUAD_EVEN = LOAD_EVEN + 5;
  localparam int QUAD_ODD = LOAD_ODD + 5;
  localparam int READ_EVEN = LOAD_EVEN + 5;
  localparam int READ_ODD = LOAD_ODD + 5;
  localparam int FINAL_EVEN = LOAD_EVEN + 6;
  localparam int FINAL_ODD = LOAD_ODD + 6;
  localparam int WRITE_EVEN = LOAD_EVEN + 7;
  localparam int WRITE_ODD = LOAD_ODD + 7;

  function automatic logic at(input logic [PB-1:0] now, input int cycle);
    return now == PB'(cycle % F);
  endfunction

  logic signed [15:0] z_now_even;
  logic signed [15:0] z_now_odd;
  logic signed [15:0] z_held_even;
  logic signed [15:0] z_held_odd;
  logic signed [15:0] z_odd;
  logic signed [15:0] z;

  logic [2:0]         under_now;
  logic signed [15:0] coef_s;
  logic signed [15:0] coef_r;
  logic signed [15:0] coef_q;
  logic signed [15:0] coef_g;
  logic signed [15:0] coef_p0;
  logic signed [15:0] coef_p1;
  logic signed [15:0] coef_h0;
  logic signed [15:0] coef_h1;

  logic signed [31:0] prod_zz;
  logic signed [31:0] prod_s;
  logic signed [31:0] prod_r;
  logic signed [31:0] prod_q;
  logic signed [31:0] prod_p0;
  logic signed [31:0] prod_p1;
  logic signed [31:0] prod_h0;
  logic signed [31:0] prod_h1;
  logic signed [19:0] zz;
  logic signed [35:0] prod_gzz;

  logic [47:0] sum_s [2];
  logic [47:0] sum_r [2];
  logic [47:0] sum_v [2];
  logic [39:0] sum_y0 [2];
  logic [39:0] sum_y1 [2];
  logic [39:0] sum_e0 [2];
  logic [39:0] sum_e1 [2];

  logic        linear_odd;
  logic        linear_valid;
  logic        linear_first;
  logic        linear_step0;
  logic        quad_odd;
  logic        cross_odd;
  logic        quad_valid;

  logic signed [15:0] sat_y0;
  logic signed [15:0] sat_y1;
  logic signed [15:0] sat_e0;
  logic signed [15:0] sat_e1;
  logic signed [31:0] cross_0;
  logic signed [31:0] cross_1;

  logic         final_odd;
  logic         final_start;
  logic         final_observe;
  logic         read_odd;
  logic [2:0]   read_depth;
  logic         read_en;
  logic         write_odd;
  logic [2:0]   write_depth;
  logic         write_en;
  logic [255:0] old_word;
  logic [151:0] base;
  logic         below;
  logic         above;
  logic [47:0]  new_s;
  logic [47:0]  new_r;
  logic [47:0]  new_v;
  logic [6:0]   new_n;

  function automatic logic signed [15:0] sat16(input logic signed [39:0] value, input logic [4:0] shift);
    logic signed [39:0] shifted;
    shifted = value >>> shift;
    if (shifted > 40'sd32767) begin
      return 16'sd32767;
    end else if (shifted < -40'sd32768) begin
      return -16'sd32768;
    end else begin
      return shifted[15:0];
    end
  endfunction

  // Q3.12 normals, held for two frames
  mcg_fp32_zq u_zq_even (
    .clk    (clk),
    .a      (token_normal[31:0]),
    .result (z_now_even)
  );

  mcg_fp32_zq u_zq_odd (
    .clk    (clk),
    .a      (token_normal[63:32]),
    .result (z_now_odd)
  );

  always_ff @(posedge clk) begin
    if (at(phase, 3)) begin
      z_held_even <= z_now_even;
      z_held_odd <= z_now_odd;
      z_odd <= z_held_odd;
    end
  end

  // multiplier operands, even side then odd side
  assign under_now = at(phase, LOAD_EVEN) ? token_under[LOAD_EVEN / F] : token_under[LOAD_ODD / F];

  always_ff @(posedge clk) begin
    z <= at(phase, LOAD_EVEN) ? z_held_even : z_odd;
    coef_s <= score_linear[under_now][15:0];
    coef_r <= score_linear[under_now][31:16];
    coef_q <= score_linear[under_now][47:32];
    coef_g <= score_linear[under_now][63:48];
    coef_p0 <= score_cross[under_now][15:0];
    coef_p1 <= score_cross[under_now][31:16];
    coef_h0 <= score_cross[under_now][47:32];
    coef_h1 <= score_cross[under_now][63:48];
  end

  mcg_lane_mul u_mul_zz (.clk(clk), .a(z), .b(z), .product(prod_zz));
  mcg_lane_mul u_mul_s (.clk(clk), .a(coef_s), .b(z), .product(prod_s));
  mcg_lane_mul u_mul_r (.clk(clk), .a(coef_r), .b(z), .product(prod_r));
  mcg_lane_mul u_mul_q (.clk(clk), .a(coef_q), .b(z), .product(prod_q));
  mcg_lane_mul u_mul_p0 (.clk(clk), .a(coef_p0), .b(z), .product(prod_p0));
  mcg_lane_mul u_mul_p1 (.clk(clk), .a(coef_p1), .b(z), .product(prod_p1));
  mcg_lane_mul u_mul_h0 (.clk(clk), .a(coef_h0), .b(z), .product(prod_h0));
  mcg_lane_mul u_mul_h1 (.clk(clk), .a(coef_h1), .b(z), .product(prod_h1));

  assign zz = 20'(prod_zz >>> 12);

  mcg_lane_mul #(
    .WIDTH_B (20)
  ) u_mul_gzz (
    .clk     (clk),
    .a       (coef_g),
    .b       (zz),
    .product (prod_gzz)
  );

  // sums over the underlyings of the path-step
  assign linear_odd = at(phase, LINEAR_ODD);
  assign linear_valid = at(phase, LINEAR_EVEN) ? token_valid[LINEAR_EVEN / F] : linear_odd && token_valid[LINEAR_ODD / F];
  assign linear_first = linear_odd ? token_first_under[LINEAR_ODD / F] : token_first_under[LINEAR_EVEN / F];
  assign linear_step0 = linear_odd ? token_first_step[LINEAR_ODD / F] : token_first_step[LINEAR_EVEN / F];
  assign quad_odd = at(phase, QUAD_ODD);
  assign quad_valid = at(phase, QUAD_EVEN) ? token_valid[QUAD_EVEN / F] : quad_odd && token_valid[QUAD_ODD / F];
  assign cross_odd = at(phase, SAT_ODD);

  always_ff @(posedge clk) begin
    if (linear_valid) begin
      sum_s[linear_odd] <= (linear_first ? 48'd0 : sum_s[linear_odd]) + (linear_step0 ? 48'(prod_s) : 48'd0);
      sum_r[linear_odd] <= (linear_first ? 48'd0 : sum_r[linear_odd]) + 48'(prod_r);
      sum_v[linear_odd] <= (linear_first ? 48'd0 : sum_v[linear_odd]) + 48'(prod_q);
      sum_y0[linear_odd] <= (linear_first ? 40'd0 : sum_y0[linear_odd]) + 40'(prod_p0);
      sum_y1[linear_odd] <= (linear_first ? 40'd0 : sum_y1[linear_odd]) + 40'(prod_p1);
      sum_e0[linear_odd] <= (linear_first ? 40'd0 : sum_e0[linear_odd]) + 40'(prod_h0);
      sum_e1[linear_odd] <= (linear_first ? 40'd0 : sum_e1[linear_odd]) + 40'(prod_h1);
    end
    if (quad_valid) begin
      sum_v[quad_odd] <= sum_v[quad_odd] + 48'(prod_gzz);
    end
  end

  // cross term
  always_ff @(posedge clk) begin
    sat_y0 <= sat16(sum_y0[cross_odd], shift_y);
    sat_y1 <= sat16(sum_y1[cross_odd], shift_y);
    sat_e0 <= sat16(sum_e0[cross_odd], shift_e);
    sat_e1 <= sat16(sum_e1[cross_odd], shift_e);
    cross_0 <= sat_y0 * sat_e0;
    cross_1 <= sat_y1 * sat_e1;
  end

  // path word update
  assign read_odd = at(phase, READ_ODD);
  assign read_depth = read_odd ? 3'(READ_ODD / F) : 3'(READ_EVEN / F);
  assign read_en = (at(phase, READ_EVEN) || read_odd) && token_valid[read_depth]
                   && token_last_under[read_depth] && !token_first_step[read_depth];
  assign write_odd = at(phase, WRITE_ODD);
  assign write_depth = write_odd ? 3'(WRITE_ODD / F) : 3'(WRITE_EVEN / F);
  assign write_en = (at(phase, WRITE_EVEN) || write_odd) && token_valid[write_depth] && token_last_under[write_depth];

  mcg_sram_64x256 u_score (
    .clk     (clk),
    .rst_n   (rst_n),
    .rd_en   (read_en),
    .rd_addr ({token_pair[read_depth], read_odd}),
    .wr_en   (write_en),
    .wr_addr ({token_pair[write_depth], write_odd}),
    .wr_data ({104'd0, score_word}),
    .rd_data (old_word)
  );

  // The update's side and token fields are registered a cycle ahead to keep
  // the phase decode out of the 48-bit sums.
  always_ff @(posedge clk) begin
    final_odd <= at(phase, FINAL_ODD - 1);
    final_start <= at(phase, FINAL_ODD - 1)
      ? token_first_step[(FINAL_ODD - 1) / F] : token_first_step[(FINAL_EVEN - 1) / F];
    final_observe <= at(phase, FINAL_ODD - 1)
      ? token_observe[(FINAL_ODD - 1) / F] : token_observe[(FINAL_EVEN - 1) / F];
  end

  assign base = final_start ? 152'd0 : old_word[151:0];
  assign below = final_odd ? below_odd : below_even;
  assign above = final_odd ? above_odd : above_even;
  assign new_s = base[47:0] + sum_s[final_odd];
  assign new_r = base[95:48] + sum_r[final_odd];
  assign new_v = base[143:96] + sum_v[final_odd] - 48'(cross_0) - 48'(cross_1) + k_vega;
  assign new_n = base[150:144] + ((final_observe && above) ? 7'd1 : 7'd0);

  always_ff @(posedge clk) begin
    score_word <= {base[151] || below, new_n, new_v, new_r, new_s};
  end

  // the word written in the last time step ends the path
  assign record_valid = write_en && token_last_step[write_depth];
  assign record_odd = write_odd;
  assign record_last_pair = token_last_pair[write_depth];
  assign record_last_batch = token_last_batch[write_depth];

endmodule
