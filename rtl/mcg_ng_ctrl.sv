// Lane contexts, credits, arbitration and the table write port of the normal generator.
// A lane's context is written word by word through the cfg port and started by a command word.
// A started lane then asks for one Threefry call per word in the order batch, step, pair,
// underlying, and a round-robin arbiter grants one lane per cycle among those that hold a
// credit and were not granted in the last three cycles.
module mcg_ng_ctrl (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             cfg_valid,
  output logic             cfg_ready,
  input  logic [1:0]       cfg_lane,
  input  logic [5:0]       cfg_addr,
  input  logic [63:0]      cfg_data,

  input  logic             tbl_valid,
  input  logic [6:0]       tbl_addr,
  input  logic [63:0]      tbl_data,
  output logic             tbl_busy,

  input  logic [3:0]       nrm_credit,

  output logic             issue_valid,
  output logic [1:0]       issue_lane,
  output logic [2:0]       issue_underlying,
  output logic [31:0]      issue_c0,
  output logic [31:0]      issue_c1,
  output logic [63:0]      issue_key,
  output logic [3:0][63:0] seed,

  input  logic             coef_valid,
  input  logic [1:0]       coef_lane,
  input  logic [2:0]       coef_underlying,
  output logic [79:0]      coef,

  input  logic             word_sent,

  output logic             tbl_wr_en,
  output logic [6:0]       tbl_wr_addr,
  output logic [63:0]      tbl_wr_data
);

  localparam int CREDITS = 16;
  localparam logic [5:0] ADDR_SEED = 6'd0;
  localparam logic [5:0] ADDR_SHAPE = 6'd1;
  localparam logic [5:0] ADDR_COMMAND = 6'd63;

  // cfg port
  logic        running;
  logic        skid_in_ready;
  logic        word_valid;
  logic        word_ready;
  logic [1:0]  word_lane;
  logic [5:0]  word_addr;
  logic [63:0] word_data;

  // The skid's own ready is high in reset, so the port's ready also waits for this flag,
  // which rises in the second cycle after the reset.
  always_ff @(posedge clk) begin
    running <= rst_n;
  end

  mcg_skid #(
    .WIDTH (72)
  ) u_cfg_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (cfg_valid && running),
    .in_ready  (skid_in_ready),
    .in_data   ({cfg_lane, cfg_addr, cfg_data}),
    .out_valid (word_valid),
    .out_ready (word_ready),
    .out_data  ({word_lane, word_addr, word_data})
  );

  assign cfg_ready = skid_in_ready && running;

  // Data words wait while their lane has words before the coefficient read, so every word
  // in flight sees the seed and coefficients it was issued with. Commands never wait.
  logic [3:0] in_flight [4];
  logic       word_take;
  logic       command;

  assign command = word_addr == ADDR_COMMAND;
  assign word_ready = command || in_flight[word_lane] == 4'd0;
  assign word_take = word_valid && word_ready;

  // Context registers. Each context word has a clock gate of its own, which saves a load
  // multiplexer on each of the 3,000 bits.
  logic [7:0]  tag [4];
  logic [3:0]  count_u [4];
  logic [5:0]  half_n [4];
  logic [15:0] count_b [4];
  logic [6:0]  count_t [4];
  logic [79:0] coefs [4][8];

  for (genvar l = 0; l < 4; l++) begin : g_context
    logic        for_lane;
    logic        seed_clk;
    logic        shape_clk;
    logic [63:0] seed_word;
    logic [40:0] shape_word;

    assign for_lane = word_take && word_lane == 2'(l);

    mcg_icg u_seed_gate (
      .clk         (clk),
      .enable      (for_lane && word_addr == ADDR_SEED),
      .test_enable (scan_en),
      .gated_clk   (seed_clk)
    );

    always_ff @(posedge seed_clk) begin
      seed_word <= word_data;
    end

    mcg_icg u_shape_gate (
      .clk         (clk),
      .enable      (for_lane && word_addr == ADDR_SHAPE),
      .test_enable (scan_en),
      .gated_clk   (shape_clk)
    );

    // tag, U, N/2, B and T
    always_ff @(posedge shape_clk) begin
      shape_word <= {word_data[15:8], word_data[27:24], word_data[38:33], word_data[55:40], word_data[62:56]};
    end

    assign seed[l] = seed_word;
    assign tag[l] = shape_word[40:33];
    assign count_u[l] = shape_word[32:29];
    assign half_n[l] = shape_word[28:23];
    assign count_b[l] = shape_word[22:7];
    assign count_t[l] = shape_word[6:0];

    for (genvar u = 0; u < 8; u++) begin : g_underlying
      logic        low_clk;
      logic        high_clk;
      logic [63:0] low_word;
      logic [15:0] high_word;

      mcg_icg u_low_gate (
        .clk         (clk),
        .enable      (for_lane && word_addr == 6'(16 + 2 * u)),
        .test_enable (scan_en),
        .gated_clk   (low_clk)
      );

      always_ff @(posedge low_clk) begin
        low_word <= word_data;
      end

      mcg_icg u_high_gate (
        .clk         (clk),
        .enable      (for_lane && word_addr == 6'(17 + 2 * u)),
        .test_enable (scan_en),
        .gated_clk   (high_clk)
      );

      always_ff @(posedge high_clk) begin
        high_word <= word_data[15:0];
      end

      assign coefs[l][u] = {high_word, low_word};
    end
  end

  always_ff @(posedge clk) begin
    if (coef_valid) begin
      coef <= coefs[coef_lane][coef_underlying];
    end
  end

  // arbitration
  logic [3:0] started;
  logic [4:0] credit [4];
  logic [1:0] cooldown [4];
  logic [3:0] eligible;
  logic [1:0] last_lane;
  logic [3:0] grant;
  logic [1:0] grant_lane;

  for (genvar l = 0; l < 4; l++) begin : g_eligible
    assign eligible[l] = started[l] && credit[l] != 5'd0 && cooldown[l] == 2'd0;
  end

  // Round robin from the lane after the last grant. The loop runs backwards, so the nearest
  // eligible lane is assigned last and wins.
  always_comb begin
    grant = 4'd0;
    grant_lane = 2'd0;
    for (int offset = 4; offset >= 1; offset--) begin
      if (eligible[2'(last_lane + 2'(offset))]) begin
        grant = 4'b0001 << 2'(last_lane + 2'(offset));
        grant_lane = 2'(last_lane + 2'(offset));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_lane <= 2'd3;
    end else if (grant != 4'd0) begin
      last_lane <= grant_lane;
    end
  end

  // credits returned by the lanes
  logic [3:0] returned;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returned <= 4'd0;
    end else begin
      returned <= nrm_credit;
    end
  end

  // per-lane counters
  logic [2:0]  underlying [4];
  logic [4:0]  pair [4];
  logic [5:0]  step [4];
  logic [15:0] batch [4];
  logic [20:0] pair_number [4];
  logic [20:0] batch_base [4];
  logic [3:0]  coef_read;

  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic start;
    logic stop;
    logic last_underlying;
    logic last_pair;
    logic last_step;
    logic last_batch;

    assign start = word_take && command && word_lane == 2'(l) && word_data[0];
    assign stop = word_take && command && word_lane == 2'(l) && !word_data[0];
    assign last_underlying = {1'b0, underlying[l]} + 4'd1 == count_u[l];
    assign last_pair = {1'b0, pair[l]} + 6'd1 == half_n[l];
    assign last_step = {1'b0, step[l]} + 7'd1 == count_t[l];
    assign last_batch = {1'b0, batch[l]} + 17'd1 == {1'b0, count_b[l]};
    assign coef_read[l] = coef_valid && coef_lane == 2'(l);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        started[l] <= 1'b0;
      end else if (start) begin
        started[l] <= 1'b1;
      end else if (stop) begin
        started[l] <= 1'b0;
      end else if (grant[l] && last_underlying && last_pair && last_step && last_batch) begin
        started[l] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (start) begin
        underlying[l] <= 3'd0;
        pair[l] <= 5'd0;
        step[l] <= 6'd0;
        batch[l] <= 16'd0;
        pair_number[l] <= 21'd0;
        batch_base[l] <= 21'd0;
      end else if (grant[l]) begin
        if (!last_underlying) begin
          underlying[l] <= underlying[l] + 3'd1;
        end else if (!last_pair) begin
          underlying[l] <= 3'd0;
          pair[l] <= pair[l] + 5'd1;
          pair_number[l] <= pair_number[l] + 21'd1;
        end else if (!last_step) begin
          underlying[l] <= 3'd0;
          pair[l] <= 5'd0;
          step[l] <= step[l] + 6'd1;
          pair_number[l] <= batch_base[l];
        end else begin
          underlying[l] <= 3'd0;
          pair[l] <= 5'd0;
          step[l] <= 6'd0;
          batch[l] <= batch[l] + 16'd1;
          pair_number[l] <= pair_number[l] + 21'd1;
          batch_base[l] <= pair_number[l] + 21'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[l] <= 5'(CREDITS);
      end else begin
        credit[l] <= credit[l] - 5'(grant[l]) + 5'(returned[l]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cooldown[l] <= 2'd0;
      end else if (grant[l]) begin
        cooldown[l] <= 2'd3;
      end else if (cooldown[l] != 2'd0) begin
        cooldown[l] <= cooldown[l] - 2'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_flight[l] <= 4'd0;
      end else begin
        in_flight[l] <= in_flight[l] + 4'(grant[l]) - 4'(coef_read[l]);
      end
    end
  end

  // issue register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= grant != 4'd0;
    end
  end

  logic [20:0] issue_pair;
  logic [7:0]  issue_tag;
  logic [5:0]  issue_step;

  always_ff @(posedge clk) begin
    issue_lane <= grant_lane;
    issue_underlying <= underlying[grant_lane];
    issue_pair <= pair_number[grant_lane];
    issue_tag <= tag[grant_lane];
    issue_step <= step[grant_lane];
    issue_key <= seed[grant_lane];
  end

  assign issue_c0 = {11'd0, issue_pair};
  assign issue_c1 = {issue_tag, 10'd0, issue_step, 5'd0, issue_underlying};

  // words between issue and the output port
  logic [5:0] pipeline_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipeline_count <= 6'd0;
    end else begin
      pipeline_count <= pipeline_count + 6'(grant != 4'd0) - 6'(word_sent);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_busy <= 1'b1;
    end else begin
      tbl_busy <= started != 4'd0 || pipeline_count != 6'd0;
    end
  end

  // table writes go to both tables one cycle after the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_wr_en <= 1'b0;
    end else begin
      tbl_wr_en <= tbl_valid;
    end
  end

  always_ff @(posedge clk) begin
    tbl_wr_addr <= tbl_addr;
    tbl_wr_data <= tbl_data;
  end

endmodule
