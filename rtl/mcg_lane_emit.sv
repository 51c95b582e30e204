// Batch sums of the eight Greeks and the update port.
module mcg_lane_emit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  position,

  input  logic        greek_valid,
  input  logic [2:0]  greek_index,
  input  logic [31:0] greek_value,
  input  logic        greek_batch_end,
  input  logic        greek_job_end,
  output logic        sums_sent,

  output logic        upd_valid,
  input  logic        upd_ready,
  output logic [63:0] upd_data,
  output logic [7:0]  upd_pos,
  output logic [2:0]  upd_greek,
  output logic        done
);

  logic [63:0] fixed;
  logic [1:0]  add_valid;
  logic [2:0]  add_index [2];
  logic [1:0]  add_batch_end;
  logic [1:0]  add_job_end;

  logic [63:0] sums [8];
  logic [7:0]  fresh;

  logic        sending;
  logic        sending_last;
  logic [2:0]  send_index;
  logic        push;
  logic        push_ready;
  logic        out_last;

  // Q31.32 conversion
  mcg_fp32_fix64 u_fix64 (
    .clk    (clk),
    .a      (greek_value),
    .result (fixed)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_valid <= '0;
      add_batch_end <= '0;
    end else begin
      add_valid <= {add_valid[0], greek_valid};
      add_batch_end <= {add_batch_end[0], greek_valid && greek_batch_end};
    end
  end

  always_ff @(posedge clk) begin
    add_index[0] <= greek_index;
    add_index[1] <= add_index[0];
    add_job_end <= {add_job_end[0], greek_job_end};
  end

  // wrap-around sums, restarted by the first add after a readout, one clock
  // gate per Greek
  for (genvar greek = 0; greek < 8; greek++) begin : g_sum
    logic        sum_clk;
    logic [63:0] sum_q;

    mcg_icg u_gate (
      .clk         (clk),
      .enable      (!rst_n || (add_valid[1] && add_index[1] == 3'(greek))),
      .test_enable (scan_en),
      .gated_clk   (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
      sum_q <= fresh[greek] ? fixed : sum_q + fixed;
    end

    assign sums[greek] = sum_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh <= '1;
    end else begin
      if (add_valid[1]) begin
        fresh[add_index[1]] <= 1'b0;
      end
      if (push) begin
        fresh[send_index] <= 1'b1;
      end
    end
  end

  // readout of the batch, Greek 0 to 7
  assign push = sending && push_ready;
  assign sums_sent = push && send_index == 3'd7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending <= 1'b0;
      send_index <= '0;
    end else if (add_batch_end[1]) begin
      sending <= 1'b1;
      send_index <= '0;
    end else if (push) begin
      send_index <= send_index + 3'd1;
      if (send_index == 3'd7) begin
        sending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (add_batch_end[1]) begin
      sending_last <= add_job_end[1];
    end
  end

  mcg_skid #(
    .WIDTH (76)
  ) u_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (sending),
    .in_ready  (push_ready),
    .in_data   ({sending_last && send_index == 3'd7, send_index, position, sums[send_index]}),
    .out_valid (upd_valid),
    .out_ready (upd_ready),
    .out_data  ({out_last, upd_greek, upd_pos, upd_data})
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= upd_valid && upd_ready && out_last;
    end
  end

endmodule
