// Path lane: steps the paths of one job and sends its per-batch Greek sums.
//
// The controller issues one frame token per pair of paths and underlying.
// The path unit steps the pair's two entries through the FMA pipes, the score
// unit follows the same tokens a few cycles later, and at the end of the last
// time step each path's record goes to the payoff, whose Greeks the emitter
// sums over the batch.
module mcg_lane
  import mcg_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  input  logic        job_valid,
  output logic        job_ready,
  input  logic        job_last,
  input  logic [63:0] job_data,

  input  logic        nrm_valid,
  input  logic [63:0] nrm_data,
  output logic        nrm_credit,

  output logic        upd_valid,
  input  logic        upd_ready,
  output logic [63:0] upd_data,
  output logic [7:0]  upd_pos,
  output logic [2:0]  upd_greek,

  output logic        sts_busy,
  output logic        sts_done,
  output logic [7:0]  sts_tag
);

  // Path-end records wait for the payoff unit in pairs, and issue in the last
  // time step needs two free slots. At one pipe five slots left issue a frame
  // short on about every other pair, and six let the payoff set the pace. At
  // two pipes a sixth slot gains under 0.2% on the smallest jobs only.
  localparam int RECORD_SLOTS = FMA_PIPES == 1 ? 6 : 5;

  logic        word_valid;
  logic        word_last;
  logic [63:0] word_data;

  logic        nrm_empty;
  logic [63:0] nrm_head;
  logic        nrm_pop;

  logic        record_valid;
  logic [281:0] record_data;
  logic        record_release;

  logic [$clog2(FRAME_CYCLES)-1:0] phase;
  logic [4:0]      token_valid;
  logic [4:0][4:0] token_pair;
  logic [4:0][2:0] token_under;
  logic [4:0]      token_first_step;
  logic [4:0]      token_last_step;
  logic [4:0]      token_first_under;
  logic [4:0]      token_last_under;
  logic [4:0]      token_last_pair;
  logic [4:0]      token_last_batch;
  logic [4:0]      token_observe;
  logic [63:0]     token_normal;

  logic [7:0]      position;
  logic [31:0]     coupon;
  logic [31:0]     level_barrier;
  logic [31:0]     level_coupon;
  logic [31:0]     sqrt_dt;
  logic [31:0]     dt;
  logic [31:0]     scale_delta;
  logic [31:0]     m_price;
  logic [31:0]     m_spot;
  logic [31:0]     m_vol;
  logic [31:0]     m_rate;
  logic [31:0]     scale_rho;
  logic [31:0]     scale_vega;
  logic [47:0]     k_vega;
  logic [4:0]      shift_y;
  logic [4:0]      shift_e;
  logic [7:0][31:0] x_start;
  logic [7:0][31:0] a_price;
  logic [7:0][31:0] b_price;
  logic [7:0][31:0] b_vol;
  logic [7:0][63:0] score_linear;
  logic [7:0][63:0] score_cross;

  logic [127:0]    worst_even;
  logic [127:0]    worst_odd;
  logic            below_even;
  logic            above_even;
  logic            below_odd;
  logic            above_odd;
  logic [151:0]    score_word;
  logic            record_odd;
  logic            record_last_pair;
  logic            record_last_batch;

  logic        greek_valid;
  logic [2:0]  greek_index;
  logic [31:0] greek_value;
  logic        greek_batch_end;
  logic        greek_job_end;
  logic        sums_sent;

  assign scan_out = '0;

  // job port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= job_valid && job_ready;
    end
  end

  always_ff @(posedge clk) begin
    word_last <= job_last;
    word_data <= job_data;
  end

  mcg_lane_ctrl #(
    .RECORD_SLOTS (RECORD_SLOTS)
  ) u_ctrl (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .job_valid         (job_valid),
    .job_last          (job_last),
    .job_start_bit     (job_data[0]),
    .job_ready         (job_ready),
    .job_word_valid    (word_valid),
    .job_word_last     (word_last),
    .job_word_data     (word_data),
    .nrm_empty         (nrm_empty),
    .nrm_head          (nrm_head),
    .nrm_pop           (nrm_pop),
    .record_release    (record_release),
    .job_finished      (sts_done),
    .busy              (sts_busy),
    .tag               (sts_tag),
    .phase             (phase),
    .token_valid       (token_valid),
    .token_pair        (token_pair),
    .token_under       (token_under),
    .token_first_step  (token_first_step),
    .token_last_step   (token_last_step),
    .token_first_under (token_first_under),
    .token_last_under  (token_last_under),
    .token_last_pair   (token_last_pair),
    .token_last_batch  (token_last_batch),
    .token_observe     (token_observe),
    .token_normal      (token_normal),
    .position          (position),
    .coupon            (coupon),
    .level_barrier     (level_barrier),
    .level_coupon      (level_coupon),
    .sqrt_dt           (sqrt_dt),
    .dt                (dt),
    .scale_delta       (scale_delta),
    .m_price           (m_price),
    .m_spot            (m_spot),
    .m_vol             (m_vol),
    .m_rate            (m_rate),
    .scale_rho         (scale_rho),
    .scale_vega        (scale_vega),
    .k_vega            (k_vega),
    .shift_y           (shift_y),
    .shift_e           (shift_e),
    .x_start           (x_start),
    .a_price           (a_price),
    .b_price           (b_price),
    .b_vol             (b_vol),
    .score_linear      (score_linear),
    .score_cross       (score_cross)
  );

  mcg_lane_nrmbuf u_nrmbuf (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .nrm_valid  (nrm_valid),
    .nrm_data   (nrm_data),
    .nrm_credit (nrm_credit),
    .pop        (nrm_pop),
    .empty      (nrm_empty),
    .head       (nrm_head)
  );

  mcg_lane_path u_path (
    .clk               (clk),
    .rst_n             (rst_n),
    .phase             (phase),
    .token_valid       (token_valid),
    .token_pair        (token_pair),
    .token_under       (token_under),
    .token_first_step  (token_first_step),
    .token_first_under (token_first_under),
    .token_normal      (token_normal),
    .level_barrier     (level_barrier),
    .level_coupon      (level_coupon),
    .sqrt_dt           (sqrt_dt),
    .dt                (dt),
    .m_price           (m_price),
    .m_spot            (m_spot),
    .m_vol             (m_vol),
    .m_rate            (m_rate),
    .x_start           (x_start),
    .a_price           (a_price),
    .b_price           (b_price),
    .b_vol             (b_vol),
    .worst_even        (worst_even),
    .worst_odd         (worst_odd),
    .below_even        (below_even),
    .above_even        (above_even),
    .below_odd         (below_odd),
    .above_odd         (above_odd)
  );

  mcg_lane_score u_score (
    .clk               (clk),
    .rst_n             (rst_n),
    .phase             (phase),
    .token_valid       (token_valid),
    .token_pair        (token_pair),
    .token_under       (token_under),
    .token_first_step  (token_first_step),
    .token_first_under (token_first_under),
    .token_last_step   (token_last_step),
    .token_last_under  (token_last_under),
    .token_last_pair   (token_last_pair),
    .token_last_batch  (token_last_batch),
    .token_observe     (token_observe),
    .token_normal      (token_normal),
    .k_vega            (k_vega),
    .shift_y           (shift_y),
    .shift_e           (shift_e),
    .score_linear      (score_linear),
    .score_cross       (score_cross),
    .below_even        (below_even),
    .above_even        (above_even),
    .below_odd         (below_odd),
    .above_odd         (above_odd),
    .score_word        (score_word),
    .record_valid      (record_valid),
    .record_odd        (record_odd),
    .record_last_pair  (record_last_pair),
    .record_last_batch (record_last_batch)
  );

  // path records
  assign record_data = record_odd
    ? {record_last_batch, record_last_pair, score_word, worst_odd}
    : {record_last_batch, 1'b0, score_word, worst_even};

  mcg_lane_payoff #(
    .RECORD_SLOTS (RECORD_SLOTS)
  ) u_payoff (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .record_valid    (record_valid),
    .record_data     (record_data),
    .record_release  (record_release),
    .coupon          (coupon),
    .scale_delta     (scale_delta),
    .scale_rho       (scale_rho),
    .scale_vega      (scale_vega),
    .greek_valid     (greek_valid),
    .greek_index     (greek_index),
    .greek_value     (greek_value),
    .greek_batch_end (greek_batch_end),
    .greek_job_end   (greek_job_end),
    .sums_sent       (sums_sent)
  );

  mcg_lane_emit u_emit (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .position        (position),
    .greek_valid     (greek_valid),
    .greek_index     (greek_index),
    .greek_value     (greek_value),
    .greek_batch_end (greek_batch_end),
    .greek_job_end   (greek_job_end),
    .sums_sent       (sums_sent),
    .upd_valid       (upd_valid),
    .upd_ready       (upd_ready),
    .upd_data        (upd_data),
    .upd_pos         (upd_pos),
    .upd_greek       (upd_greek),
    .done            (sts_done)
  );

endmodule
