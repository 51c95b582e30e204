// Lane control against its mutant copy, from one common state and a reset cycle
module ctrl_miter
  import mcg_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        job_valid,
  input logic        job_last,
  input logic        job_start_bit,
  input logic        job_word_valid,
  input logic        job_word_last,
  input logic [63:0] job_word_data,
  input logic        nrm_empty,
  input logic [63:0] nrm_head,
  input logic        record_release,
  input logic        job_finished
);

  // Outputs are read through hierarchical names, so they stay unconnected.
  mcg_lane_ctrl u_original (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .job_valid      (job_valid),
    .job_last       (job_last),
    .job_start_bit  (job_start_bit),
    .job_word_valid (job_word_valid),
    .job_word_last  (job_word_last),
    .job_word_data  (job_word_data),
    .nrm_empty      (nrm_empty),
    .nrm_head       (nrm_head),
    .record_release (record_release),
    .job_finished   (job_finished)
  );

  mcg_lane_ctrl_mutant u_mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .job_valid      (job_valid),
    .job_last       (job_last),
    .job_start_bit  (job_start_bit),
    .job_word_valid (job_word_valid),
    .job_word_last  (job_word_last),
    .job_word_data  (job_word_data),
    .nrm_empty      (nrm_empty),
    .nrm_head       (nrm_head),
    .record_release (record_release),
    .job_finished   (job_finished)
  );

`define SAME(name) (u_original.name == u_mutant.name)

  // every output
  logic same_outputs;

  assign same_outputs = `SAME(job_ready) && `SAME(nrm_pop) && `SAME(busy) && `SAME(tag) && `SAME(phase)
    && `SAME(token_valid) && `SAME(token_pair) && `SAME(token_under) && `SAME(token_first_step)
    && `SAME(token_last_step) && `SAME(token_first_under) && `SAME(token_last_under)
    && `SAME(token_last_pair) && `SAME(token_last_batch) && `SAME(token_observe) && `SAME(token_normal)
    && `SAME(position) && `SAME(coupon) && `SAME(level_barrier) && `SAME(level_coupon)
    && `SAME(sqrt_dt) && `SAME(dt) && `SAME(scale_delta) && `SAME(m_price) && `SAME(m_spot)
    && `SAME(m_vol) && `SAME(m_rate) && `SAME(scale_rho) && `SAME(scale_vega) && `SAME(k_vega)
    && `SAME(shift_y) && `SAME(shift_e) && `SAME(x_start) && `SAME(a_price) && `SAME(b_price)
    && `SAME(b_vol) && `SAME(score_linear) && `SAME(score_cross);

  // registers that no output shows; the per-underlying ones are outputs
  logic same_registers;

  assign same_registers = `SAME(state) && `SAME(word_index) && `SAME(word_under) && `SAME(word_part)
    && `SAME(under_max) && `SAME(pair_max) && `SAME(step_max) && `SAME(batch_max) && `SAME(coupon_mask)
    && `SAME(under) && `SAME(pair) && `SAME(step) && `SAME(batch) && `SAME(slots);

  // the mutated gate
  logic same_enable;

  assign same_enable = `SAME(g_under_gate[6].g_part[1].u_gate.enable);

`undef SAME

  // The underlying count only moves once the index has reached 10, and both
  // are cleared together, so the index term of the gate is redundant.
  logic index_at_end;

  assign index_at_end = u_original.word_under == 3'd0 || u_original.word_index == 4'd10;

  // one common start state, then a reset cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
      assume (same_registers && same_outputs);
    end else begin
      assert (index_at_end);
      assert (same_registers);
      assert (same_enable);
      assert (same_outputs);
    end
  end

endmodule
