// Likelihood-ratio scores, knock-in flag and coupon count per path.
//
// The normals of a frame are converted to Q3.12 and held for two frames, so
// the score work of a pair lines up with the barrier and coupon observations of the
// path-state loop. The even path's products are formed in phases 0 and 1 and
// the odd path's in phases 1 and 2 on one set of multipliers, and summed over the
// underlyings of the path-step. After the last underlying each path's 64x256
// word is read, updated with the sums, the cross term, the knock-in flag and
// the coupon count, and written back two cycles later.
module mcg_lane_score (
  input  logic            clk,
  input  logic [1:0]      phase,

  input  logic [4:0]      token_valid,
  input  logic [4:0][4:0] token_pair,
  input  logic [4:0][2:0] token_under,
  input  logic [4:0]      token_first_step,
  input  logic [4:0]      token_first_under,
  input  logic [4:0]      token_last_under,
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

  // updated word, even path in phase 2 and odd path in phase 3:
  // {H, n[6:0], aV, aR, aS}
  output logic [151:0]    score_word
);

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

  // Q3.12 normals, held until the frame two frames on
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
    if (phase == 2'd3) begin
      z_held_even <= z_now_even;
      z_held_odd <= z_now_odd;
      z_odd <= z_held_odd;
    end
  end

  // Operands for the two-stage multipliers: the even path's in phase 0 and the
  // odd path's in phase 1, so the products land in phases 2 and 3.
  assign under_now = phase == 2'd3 ? token_under[1] : token_under[2];

  always_ff @(posedge clk) begin
    z <= phase == 2'd3 ? z_held_even : z_odd;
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
  assign linear_odd = phase == 2'd3;
  assign linear_valid = (phase == 2'd2 || phase == 2'd3) && token_valid[2];
  assign linear_first = token_first_under[2];
  assign linear_step0 = token_first_step[2];
  assign quad_odd = phase == 2'd1;
  assign quad_valid = (phase == 2'd0 || phase == 2'd1) && token_valid[3];
  assign cross_odd = phase == 2'd0;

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

  // cross term, even path in phases 3 and 0, odd path in phases 0 and 1
  always_ff @(posedge clk) begin
    sat_y0 <= sat16(sum_y0[cross_odd], shift_y);
    sat_y1 <= sat16(sum_y1[cross_odd], shift_y);
    sat_e0 <= sat16(sum_e0[cross_odd], shift_e);
    sat_e1 <= sat16(sum_e1[cross_odd], shift_e);
    cross_0 <= sat_y0 * sat_e0;
    cross_1 <= sat_y1 * sat_e1;
  end

  // path word update, even path in phase 1 and odd path in phase 2
  mcg_sram_64x256 u_score (
    .clk     (clk),
    .rd_en   ((phase == 2'd0 || phase == 2'd1) && token_valid[3] && token_last_under[3] && !token_first_step[3]),
    .rd_addr ({token_pair[3], phase[0]}),
    .wr_en   ((phase == 2'd2 || phase == 2'd3) && token_valid[3] && token_last_under[3]),
    .wr_addr ({token_pair[3], phase[0]}),
    .wr_data ({104'd0, score_word}),
    .rd_data (old_word)
  );

  assign final_odd = phase == 2'd2;
  assign base = token_first_step[3] ? 152'd0 : old_word[151:0];
  assign below = final_odd ? below_odd : below_even;
  assign above = final_odd ? above_odd : above_even;
  assign new_s = base[47:0] + sum_s[final_odd];
  assign new_r = base[95:48] + sum_r[final_odd];
  assign new_v = base[143:96] + sum_v[final_odd] - 48'(cross_0) - 48'(cross_1) + k_vega;
  assign new_n = base[150:144] + ((token_observe[3] && above) ? 7'd1 : 7'd0);

  always_ff @(posedge clk) begin
    score_word <= {base[151] || below, new_n, new_v, new_r, new_s};
  end

endmodule
