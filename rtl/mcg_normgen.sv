// Normal generator partition: Threefry uniforms, two inverse-CDF channels and the correlation.
// The controller grants one lane per cycle and issues its counter. The uniforms of the call
// go through one inverse-CDF channel each (A for the even path, B for the odd one), and the
// correlation turns the two raw normals into the lane's correlated FP32 normals. A word takes
// 23 cycles from the issue register to the output port.
module mcg_normgen (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  input  logic        cfg_valid,
  output logic        cfg_ready,
  input  logic [1:0]  cfg_lane,
  input  logic [5:0]  cfg_addr,
  input  logic [63:0] cfg_data,

  input  logic        tbl_valid,
  input  logic [6:0]  tbl_addr,
  input  logic [63:0] tbl_data,
  output logic        tbl_busy,

  output logic [3:0]  nrm_valid,
  output logic [63:0] nrm_data,
  input  logic [3:0]  nrm_credit
);

  localparam int ICDF_LATENCY = 5;

  // control
  logic             issue_valid;
  logic [1:0]       issue_lane;
  logic [2:0]       issue_underlying;
  logic [31:0]      issue_c0;
  logic [31:0]      issue_c1;
  logic [63:0]      issue_key;
  logic [3:0][63:0] seed;
  logic             meta_valid [0:ICDF_LATENCY];
  logic [1:0]       meta_lane [0:ICDF_LATENCY];
  logic [2:0]       meta_underlying [0:ICDF_LATENCY];
  logic [79:0]      coef;
  logic             tbl_wr_en;
  logic [6:0]       tbl_wr_addr;
  logic [63:0]      tbl_wr_data;
  logic             word_sent;

  mcg_ng_ctrl u_ctrl (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .cfg_valid        (cfg_valid),
    .cfg_ready        (cfg_ready),
    .cfg_lane         (cfg_lane),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .tbl_valid        (tbl_valid),
    .tbl_addr         (tbl_addr),
    .tbl_data         (tbl_data),
    .tbl_busy         (tbl_busy),
    .nrm_credit       (nrm_credit),
    .issue_valid      (issue_valid),
    .issue_lane       (issue_lane),
    .issue_underlying (issue_underlying),
    .issue_c0         (issue_c0),
    .issue_c1         (issue_c1),
    .issue_key        (issue_key),
    .seed             (seed),
    .coef_valid       (meta_valid[ICDF_LATENCY - 1]),
    .coef_lane        (meta_lane[ICDF_LATENCY - 1]),
    .coef_underlying  (meta_underlying[ICDF_LATENCY - 1]),
    .coef             (coef),
    .word_sent        (word_sent),
    .tbl_wr_en        (tbl_wr_en),
    .tbl_wr_addr      (tbl_wr_addr),
    .tbl_wr_data      (tbl_wr_data)
  );

  // uniforms
  logic [31:0] uniform_a;
  logic [31:0] uniform_b;

  mcg_ng_rng u_rng (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (issue_valid),
    .in_lane        (issue_lane),
    .in_underlying  (issue_underlying),
    .in_c0          (issue_c0),
    .in_c1          (issue_c1),
    .in_key         (issue_key),
    .seed           (seed),
    .out_valid      (meta_valid[0]),
    .out_lane       (meta_lane[0]),
    .out_underlying (meta_underlying[0]),
    .out_x0         (uniform_a),
    .out_x1         (uniform_b)
  );

  // lane and underlying alongside the inverse CDF
  for (genvar s = 0; s < ICDF_LATENCY; s++) begin : g_meta
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        meta_valid[s + 1] <= 1'b0;
      end else begin
        meta_valid[s + 1] <= meta_valid[s];
      end
    end

    always_ff @(posedge clk) begin
      meta_lane[s + 1] <= meta_lane[s];
      meta_underlying[s + 1] <= meta_underlying[s];
    end
  end

  // inverse CDF, one table per channel
  logic               normal_valid_a;
  logic               normal_valid_b;
  logic signed [24:0] normal_a;
  logic signed [24:0] normal_b;

  mcg_ng_icdf u_icdf_a (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (meta_valid[0]),
    .in_uniform  (uniform_a),
    .tbl_wr_en   (tbl_wr_en),
    .tbl_wr_addr (tbl_wr_addr),
    .tbl_wr_data (tbl_wr_data),
    .out_valid   (normal_valid_a),
    .out_normal  (normal_a)
  );

  mcg_ng_icdf u_icdf_b (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (meta_valid[0]),
    .in_uniform  (uniform_b),
    .tbl_wr_en   (tbl_wr_en),
    .tbl_wr_addr (tbl_wr_addr),
    .tbl_wr_data (tbl_wr_data),
    .out_valid   (normal_valid_b),
    .out_normal  (normal_b)
  );

  // correlation and conversion
  mcg_ng_corr u_corr (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .in_valid      (meta_valid[ICDF_LATENCY]),
    .in_lane       (meta_lane[ICDF_LATENCY]),
    .in_underlying (meta_underlying[ICDF_LATENCY]),
    .in_normal_a   (normal_a),
    .in_normal_b   (normal_b),
    .in_coef       (coef),
    .out_valid     (word_sent),
    .out_select    (nrm_valid),
    .out_data      (nrm_data)
  );

  // scan chains are stitched after synthesis
  assign scan_out = 4'd0;

`ifndef SYNTHESIS
  // The lane and underlying of a word stay in step with its normals. The
  // check waits until rst_n has been sampled low, because from a random start
  // the reset tree can hold rst_n high for its first cycles.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset_seen && rst_n === 1'b1) begin
      assert (normal_valid_a == meta_valid[ICDF_LATENCY] && normal_valid_b == meta_valid[ICDF_LATENCY]);
    end
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end
`endif

endmodule
