// Sequential two-factor correlation of both channels, then conversion to FP32.
// Each lane and channel keeps a factor sum (s0, s1) that is cleared at underlying 0. The sum's
// increments G*n do not depend on s, so they are formed while s is read, and the sum is
// written back one cycle later, well inside the four cycles between two words of one lane.
// The output z = (A0*s0 + A1*s1 + L*n) >> 13 uses the sums as they were before the update.
module mcg_ng_corr (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic [1:0]         in_lane,
  input  logic [2:0]         in_underlying,
  input  logic signed [24:0] in_normal_a,
  input  logic signed [24:0] in_normal_b,
  input  logic [79:0]        in_coef,
  output logic               out_valid,
  output logic [3:0]         out_select,
  output logic [63:0]        out_data
);

  // coefficients
  logic signed [15:0] a0;
  logic signed [15:0] a1;
  logic signed [15:0] own;
  logic signed [15:0] g0;
  logic signed [15:0] g1;

  assign a0 = in_coef[15:0];
  assign a1 = in_coef[31:16];
  assign own = in_coef[47:32];
  assign g0 = in_coef[63:48];
  assign g1 = in_coef[79:64];

  // Sum increments and own term. The sums of the word's lane are read in this stage and
  // written back at the end of the next, so a lane's next word, at least four cycles later,
  // always reads the updated sums.
  logic signed [40:0] step_a0;
  logic signed [40:0] step_a1;
  logic signed [40:0] step_b0;
  logic signed [40:0] step_b1;
  logic signed [40:0] own_a;
  logic signed [40:0] own_b;
  logic signed [31:0] sum_a0 [4];
  logic signed [31:0] sum_a1 [4];
  logic signed [31:0] sum_b0 [4];
  logic signed [31:0] sum_b1 [4];
  logic               first;

  assign step_a0 = g0 * in_normal_a;
  assign step_a1 = g1 * in_normal_a;
  assign step_b0 = g0 * in_normal_b;
  assign step_b1 = g1 * in_normal_b;
  assign own_a = own * in_normal_a;
  assign own_b = own * in_normal_b;
  assign first = in_underlying == 3'd0;

  logic               valid_1;
  logic [1:0]         lane_1;
  logic signed [15:0] a0_1;
  logic signed [15:0] a1_1;
  logic signed [27:0] step_a0_1;
  logic signed [27:0] step_a1_1;
  logic signed [27:0] step_b0_1;
  logic signed [27:0] step_b1_1;
  logic signed [40:0] own_a_1;
  logic signed [40:0] own_b_1;
  logic signed [31:0] old_a0_1;
  logic signed [31:0] old_a1_1;
  logic signed [31:0] old_b0_1;
  logic signed [31:0] old_b1_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    lane_1 <= in_lane;
    a0_1 <= a0;
    a1_1 <= a1;
    step_a0_1 <= step_a0[40:13];
    step_a1_1 <= step_a1[40:13];
    step_b0_1 <= step_b0[40:13];
    step_b1_1 <= step_b1[40:13];
    own_a_1 <= own_a;
    own_b_1 <= own_b;
    old_a0_1 <= first ? 32'sd0 : sum_a0[in_lane];
    old_a1_1 <= first ? 32'sd0 : sum_a1[in_lane];
    old_b0_1 <= first ? 32'sd0 : sum_b0[in_lane];
    old_b1_1 <= first ? 32'sd0 : sum_b1[in_lane];
  end

  // Sum update. Each lane's sums have a clock gate of their own, so the shared next value is
  // written only into the lane of the word.
  logic signed [31:0] new_a0;
  logic signed [31:0] new_a1;
  logic signed [31:0] new_b0;
  logic signed [31:0] new_b1;

  assign new_a0 = old_a0_1 + step_a0_1;
  assign new_a1 = old_a1_1 + step_a1_1;
  assign new_b0 = old_b0_1 + step_b0_1;
  assign new_b1 = old_b1_1 + step_b1_1;

  for (genvar l = 0; l < 4; l++) begin : g_sums
    logic               sum_clk;
    logic signed [31:0] lane_a0;
    logic signed [31:0] lane_a1;
    logic signed [31:0] lane_b0;
    logic signed [31:0] lane_b1;

    mcg_icg u_gate (
      .clk         (clk),
      .enable      (valid_1 && lane_1 == 2'(l)),
      .test_enable (scan_en),
      .gated_clk   (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
      lane_a0 <= new_a0;
      lane_a1 <= new_a1;
      lane_b0 <= new_b0;
      lane_b1 <= new_b1;
    end

    assign sum_a0[l] = lane_a0;
    assign sum_a1[l] = lane_a1;
    assign sum_b0[l] = lane_b0;
    assign sum_b1[l] = lane_b1;
  end

  // Factor terms, from the sums before the update. An s sums at most seven increments below
  // 2^26, so A*s fits 45 bits, the exact sum 46 bits and z 33 bits.
  logic               valid_2;
  logic [1:0]         lane_2;
  logic signed [44:0] factor_a0_2;
  logic signed [44:0] factor_a1_2;
  logic signed [44:0] factor_b0_2;
  logic signed [44:0] factor_b1_2;
  logic signed [40:0] own_a_2;
  logic signed [40:0] own_b_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    lane_2 <= lane_1;
    factor_a0_2 <= a0_1 * old_a0_1;
    factor_a1_2 <= a1_1 * old_a1_1;
    factor_b0_2 <= a0_1 * old_b0_1;
    factor_b1_2 <= a1_1 * old_b1_1;
    own_a_2 <= own_a_1;
    own_b_2 <= own_b_1;
  end

  // correlated normal
  logic signed [45:0] total_a;
  logic signed [45:0] total_b;

  assign total_a = factor_a0_2 + factor_a1_2 + own_a_2;
  assign total_b = factor_b0_2 + factor_b1_2 + own_b_2;

  logic        valid_3;
  logic [1:0]  lane_3;
  logic [32:0] z_a_3;
  logic [32:0] z_b_3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    lane_3 <= lane_2;
    z_a_3 <= total_a[45:13];
    z_b_3 <= total_b[45:13];
  end

  // conversion to FP32
  logic       valid_4;
  logic [1:0] lane_4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_4 <= 1'b0;
    end else begin
      valid_4 <= valid_3;
    end
  end

  always_ff @(posedge clk) begin
    lane_4 <= lane_3;
  end

  mcg_ng_q21 #(
    .WIDTH (33)
  ) u_convert_a (
    .clk       (clk),
    .in_value  (z_a_3),
    .out_float (out_data[31:0])
  );

  mcg_ng_q21 #(
    .WIDTH (33)
  ) u_convert_b (
    .clk       (clk),
    .in_value  (z_b_3),
    .out_float (out_data[63:32])
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_select <= 4'd0;
    end else begin
      out_select <= valid_4 ? 4'b0001 << lane_4 : 4'd0;
    end
  end

  assign out_valid = |out_select;

endmodule
