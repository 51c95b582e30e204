// Lane control: job intake, parameter registers, issue schedule and interlock.
//
// The job words are decoded into parameter registers by word index as they
// arrive. A running job issues one frame token per FRAME_CYCLES cycles, in the
// order batch, time step, pair, underlying. A token is issued only at the end
// of a frame, so every stall lasts whole frames and the path-state reads and
// write-backs keep their cycles within the frame. The token then moves down
// a frame-wide shift register that the datapath units read at fixed depths.
module mcg_lane_ctrl
  import mcg_pkg::*;
#(
  parameter int RECORD_SLOTS = 4
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // job port handshake, and the accepted word one cycle later
  input  logic          job_valid,
  input  logic          job_last,
  input  logic          job_start_bit,
  output logic          job_ready,
  input  logic          job_word_valid,
  input  logic          job_word_last,
  input  logic [63:0]   job_word_data,

  // normal buffer
  input  logic          nrm_empty,
  input  logic [63:0]   nrm_head,
  output logic          nrm_pop,

  // payoff record slots and job end
  input  logic          record_release,
  input  logic          job_finished,

  // status
  output logic          busy,
  output logic [7:0]    tag,

  // frame phase and tokens, depth 0 is the frame now being read
  output logic [$clog2(FRAME_CYCLES)-1:0] phase,
  output logic [4:0]    token_valid,
  output logic [4:0][4:0] token_pair,
  output logic [4:0][2:0] token_under,
  output logic [4:0]    token_first_step,
  output logic [4:0]    token_last_step,
  output logic [4:0]    token_first_under,
  output logic [4:0]    token_last_under,
  output logic [4:0]    token_last_pair,
  output logic [4:0]    token_last_batch,
  output logic [4:0]    token_observe,
  output logic [63:0]   token_normal,

  // job parameters
  output logic [7:0]    position,
  output logic [31:0]   coupon,
  output logic [31:0]   level_barrier,
  output logic [31:0]   level_coupon,
  output logic [31:0]   sqrt_dt,
  output logic [31:0]   dt,
  output logic [31:0]   scale_delta,
  output logic [31:0]   m_price,
  output logic [31:0]   m_spot,
  output logic [31:0]   m_vol,
  output logic [31:0]   m_rate,
  output logic [31:0]   scale_rho,
  output logic [31:0]   scale_vega,
  output logic [47:0]   k_vega,
  output logic [4:0]    shift_y,
  output logic [4:0]    shift_e,
  output logic [7:0][31:0] x_start,
  output logic [7:0][31:0] a_price,
  output logic [7:0][31:0] b_price,
  output logic [7:0][31:0] b_vol,
  output logic [7:0][63:0] score_linear,
  output logic [7:0][63:0] score_cross
);

  typedef enum logic [1:0] {
    S_INTAKE,
    S_RUN,
    S_DRAIN
  } state_t;

  state_t      state;
  logic [3:0]  word_index;
  logic [2:0]  word_under;
  logic [2:0]  word_part;
  logic        command;

  logic [2:0]  under_max;
  logic [4:0]  pair_max;
  logic [5:0]  step_max;
  logic [15:0] batch_max;
  logic [63:0] coupon_mask;

  logic [2:0]  under;
  logic [4:0]  pair;
  logic [5:0]  step;
  logic [15:0] batch;

  logic        first_step;
  logic        last_step;
  logic        first_under;
  logic        last_under;
  logic        last_pair;
  logic        last_batch;
  logic        final_token;

  localparam int SW = $clog2(RECORD_SLOTS + 1);
  localparam int HAZARD_FRAMES = FMA_PIPES == 2 ? 3 : 1;
  localparam int PB = $clog2(FRAME_CYCLES);

  logic [SW-1:0] slots;
  logic        slots_ok;
  logic        hazard;
  logic        issue;
  logic        frame_end;
  logic        job_start;
  logic [9:0]  word_clk;
  logic [7:0][3:0] under_clk;

  // frame phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + 1'b1;
    end
  end

  assign frame_end = phase == PB'(FRAME_CYCLES - 1);

  // job intake
  assign command = job_word_valid && job_word_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_index <= '0;
      word_under <= '0;
      word_part <= '0;
    end else if (job_word_valid) begin
      if (job_word_last) begin
        word_index <= '0;
        word_under <= '0;
        word_part <= '0;
      end else if (word_index != 4'd10) begin
        word_index <= word_index + 4'd1;
      end else if (word_part == 3'd5) begin
        word_part <= '0;
        word_under <= word_under + 3'd1;
      end else begin
        word_part <= word_part + 3'd1;
      end
    end
  end

  // Parameter registers load through one clock gate per job word instead of
  // an enable on every flop. The gates open in reset as every gate must.
  for (genvar word = 0; word < 10; word++) begin : g_word_gate
    mcg_icg u_gate (
      .clk         (clk),
      .enable      (!rst_n || (job_word_valid && !job_word_last && word_index == 4'(word))),
      .test_enable (scan_en),
      .gated_clk   (word_clk[word])
    );
  end

  for (genvar entry = 0; entry < 8; entry++) begin : g_under_gate
    for (genvar part = 0; part < 4; part++) begin : g_part
      mcg_icg u_gate (
        .clk         (clk),
        .enable      (!rst_n || (job_word_valid && !job_word_last && word_index == 4'd10
                                 && word_under == 3'(entry) && word_part == 3'(part))),
        .test_enable (scan_en),
        .gated_clk   (under_clk[entry][part])
      );
    end
  end

  // scalar parameters; the seed in word 1 is not kept
  always_ff @(posedge word_clk[0]) begin
    tag <= job_word_data[15:8];
    position <= job_word_data[23:16];
    under_max <= job_word_data[26:24] - 3'd1;
    pair_max <= 5'(job_word_data[38:33] - 6'd1);
    batch_max <= job_word_data[55:40] - 16'd1;
    step_max <= job_word_data[61:56] - 6'd1;
  end

  always_ff @(posedge word_clk[2]) begin
    coupon_mask <= job_word_data;
  end

  always_ff @(posedge word_clk[3]) begin
    coupon <= job_word_data[31:0];
    level_barrier <= job_word_data[63:32];
  end

  always_ff @(posedge word_clk[4]) begin
    level_coupon <= job_word_data[31:0];
    sqrt_dt <= job_word_data[63:32];
  end

  always_ff @(posedge word_clk[5]) begin
    dt <= job_word_data[31:0];
    scale_delta <= job_word_data[63:32];
  end

  always_ff @(posedge word_clk[6]) begin
    m_price <= job_word_data[31:0];
    m_spot <= job_word_data[63:32];
  end

  always_ff @(posedge word_clk[7]) begin
    m_vol <= job_word_data[31:0];
    m_rate <= job_word_data[63:32];
  end

  always_ff @(posedge word_clk[8]) begin
    scale_rho <= job_word_data[31:0];
    scale_vega <= job_word_data[63:32];
  end

  always_ff @(posedge word_clk[9]) begin
    k_vega <= job_word_data[47:0];
    shift_y <= job_word_data[52:48];
    shift_e <= job_word_data[60:56];
  end

  // per-underlying parameters; the generator's E2 words are not kept
  for (genvar entry = 0; entry < 8; entry++) begin : g_under
    logic [63:0] price_q;
    logic [63:0] drift_q;
    logic [63:0] linear_q;
    logic [63:0] cross_q;

    always_ff @(posedge under_clk[entry][0]) begin
      price_q <= job_word_data;
    end

    always_ff @(posedge under_clk[entry][1]) begin
      drift_q <= job_word_data;
    end

    always_ff @(posedge under_clk[entry][2]) begin
      linear_q <= job_word_data;
    end

    always_ff @(posedge under_clk[entry][3]) begin
      cross_q <= job_word_data;
    end

    assign x_start[entry] = price_q[31:0];
    assign a_price[entry] = price_q[63:32];
    assign b_price[entry] = drift_q[31:0];
    assign b_vol[entry] = drift_q[63:32];
    assign score_linear[entry] = linear_q;
    assign score_cross[entry] = cross_q;
  end

  // job state
  assign job_start = command && job_word_data[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_INTAKE;
    end else begin
      case (state)
        S_INTAKE: begin
          if (job_start) begin
            state <= S_RUN;
          end
        end
        S_RUN: begin
          if (issue && final_token) begin
            state <= S_DRAIN;
          end
        end
        default: begin
          if (job_finished) begin
            state <= S_INTAKE;
          end
        end
      endcase
    end
  end

  // Ready falls in the cycle after the start command crosses the port, before
  // the registered command word reaches the state machine.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_ready <= 1'b0;
    end else if (state == S_INTAKE && !job_start) begin
      job_ready <= !(job_valid && job_ready && job_last && job_start_bit);
    end else begin
      job_ready <= job_finished;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (command && !job_word_data[0]) begin
      busy <= 1'b0;
    end else if (job_word_valid) begin
      busy <= 1'b1;
    end else if (job_finished) begin
      busy <= 1'b0;
    end
  end

  // schedule counters
  assign first_step = step == 6'd0;
  assign last_step = step == step_max;
  assign first_under = under == 3'd0;
  assign last_under = under == under_max;
  assign last_pair = pair == pair_max;
  assign last_batch = batch == batch_max;
  assign final_token = last_under && last_pair && last_step && last_batch;

  always_ff @(posedge clk) begin
    if (job_start) begin
      under <= '0;
      pair <= '0;
      step <= '0;
      batch <= '0;
    end else if (issue) begin
      if (!last_under) begin
        under <= under + 3'd1;
      end else begin
        under <= '0;
        if (!last_pair) begin
          pair <= pair + 5'd1;
        end else begin
          pair <= '0;
          if (!last_step) begin
            step <= step + 6'd1;
          end else begin
            step <= '0;
            batch <= batch + 16'd1;
          end
        end
      end
    end
  end

  // Hold issue while an entry of the candidate is still between its read and
  // its write-back. The loop is 14 cycles with two pipes and 15 with one, so
  // frames issued up to three (two pipes) or one (one pipe) frames back are
  // still in flight.
  always_comb begin
    hazard = 1'b0;
    for (int depth = 0; depth < HAZARD_FRAMES; depth++) begin
      if (token_valid[depth] && token_pair[depth] == pair && token_under[depth] == under) begin
        hazard = 1'b1;
      end
    end
  end

  // Path ends take two payoff record slots per pair. With fewer than four
  // underlyings (two with one pipe) the payoff, at one path per 8 cycles, is
  // slower than the last time step, so issue waits here for whole frames
  // until slots free up.
  assign slots_ok = !(last_step && last_under) || slots >= 2;

  assign issue = frame_end && state == S_RUN && !nrm_empty && !hazard && slots_ok;
  assign nrm_pop = issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slots <= SW'(RECORD_SLOTS);
    end else begin
      slots <= slots + SW'(record_release) - ((issue && last_step && last_under) ? SW'(2) : SW'(0));
    end
  end

  // frame tokens
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_valid <= '0;
    end else if (frame_end) begin
      token_valid <= {token_valid[3:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    if (frame_end) begin
      token_pair <= {token_pair[3:0], pair};
      token_under <= {token_under[3:0], under};
      token_first_step <= {token_first_step[3:0], first_step};
      token_last_step <= {token_last_step[3:0], last_step};
      token_first_under <= {token_first_under[3:0], first_under};
      token_last_under <= {token_last_under[3:0], last_under};
      token_last_pair <= {token_last_pair[3:0], last_pair};
      token_last_batch <= {token_last_batch[3:0], last_batch};
      token_observe <= {token_observe[3:0], coupon_mask[step]};
      token_normal <= nrm_head;
    end
  end

endmodule
