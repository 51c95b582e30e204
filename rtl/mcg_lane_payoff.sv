// Payoff and per-path Greeks, one path every 8 cycles.
//
// Finished paths wait in a small record queue. A path starts in slot 0 of a
// free-running 8-cycle count and its operations sit in fixed slots on one
// exp32, one i2f and two FMA units, so paths overlap without ever meeting on a
// unit. The eight Greek values leave one per cycle in fixed slots for the
// emitter. A path that ends a batch stops the next path from starting until
// the emitter has handed out the batch sums.
module mcg_lane_payoff #(
  parameter int RECORD_SLOTS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // {last batch, last path of batch, H, n, aV, aR, aS, tr, tv, ts, x}
  input  logic         record_valid,
  input  logic [281:0] record_data,
  output logic         record_release,

  input  logic [31:0]  coupon,
  input  logic [31:0]  scale_delta,
  input  logic [31:0]  scale_rho,
  input  logic [31:0]  scale_vega,

  output logic         greek_valid,
  output logic [2:0]   greek_index,
  output logic [31:0]  greek_value,
  output logic         greek_batch_end,
  output logic         greek_job_end,
  input  logic         sums_sent
);

  localparam int AW = $clog2(RECORD_SLOTS);
  localparam logic [31:0] FP_ZERO = 32'h0000_0000;
  localparam logic [31:0] FP_MINUS_ZERO = 32'h8000_0000;
  localparam logic [31:0] FP_ONE = 32'h3F80_0000;
  localparam logic [31:0] FP_MINUS_ONE = 32'hBF80_0000;
  // the path's Greek 7 leaves 22 cycles after its start
  localparam int LAST_OFFSET = 21;

  logic [281:0]   records [RECORD_SLOTS];
  logic [AW-1:0]  write_ptr;
  logic [AW-1:0]  read_ptr;
  logic [AW:0]    count;
  logic [281:0]   head;

  logic [2:0]     slot;
  logic           serving;
  logic           start;
  logic           batch_hold;
  logic [LAST_OFFSET:0] live;
  logic [LAST_OFFSET:0] live_batch_end;
  logic [LAST_OFFSET:0] live_job_end;

  logic [31:0]    head_x;
  logic [31:0]    head_ts;
  logic [31:0]    head_tv;
  logic [31:0]    head_tr;
  logic [47:0]    head_s;
  logic [47:0]    head_r;
  logic [47:0]    head_v;
  logic [6:0]     head_n;
  logic           head_h;
  logic           negative;

  logic [47:0]    convert_in;
  logic [31:0]    converted;
  logic [31:0]    power_in;
  logic [31:0]    power;
  logic [31:0]    held_tr;
  logic [31:0]    float_n;
  logic [31:0]    float_s;
  logic [31:0]    float_v;
  logic [31:0]    float_r;
  logic [31:0]    c_part;
  logic [31:0]    slope;
  logic           knocked;
  logic [31:0]    one_minus;
  logic [31:0]    d_part;
  logic [31:0]    score_s;
  logic [31:0]    score_v;
  logic [31:0]    score_r;
  logic [31:0]    greek4;

  logic [31:0]    fma_a_a;
  logic [31:0]    fma_a_b;
  logic [31:0]    fma_a_c;
  logic [31:0]    fma_a_result;
  logic [31:0]    fma_b_a;
  logic [31:0]    fma_b_b;
  logic [31:0]    fma_b_result;

  // record queue, one clock gate per slot
  for (genvar entry = 0; entry < RECORD_SLOTS; entry++) begin : g_slot
    logic         slot_clk;
    logic [281:0] record_q;

    mcg_icg u_gate (
      .clk         (clk),
      .enable      (!rst_n || (record_valid && write_ptr == AW'(entry))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      record_q <= record_data;
    end

    assign records[entry] = record_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (record_valid) begin
        write_ptr <= write_ptr == AW'(RECORD_SLOTS - 1) ? '0 : write_ptr + 1'b1;
      end
      if (record_release) begin
        read_ptr <= read_ptr == AW'(RECORD_SLOTS - 1) ? '0 : read_ptr + 1'b1;
      end
      count <= count + (AW+1)'(record_valid) - (AW+1)'(record_release);
    end
  end

  assign head = records[read_ptr < AW'(RECORD_SLOTS) ? read_ptr : '0];
  assign head_x = head[31:0];
  assign head_ts = head[63:32];
  assign head_tv = head[95:64];
  assign head_tr = head[127:96];
  assign head_s = head[175:128];
  assign head_r = head[223:176];
  assign head_v = head[271:224];
  assign head_n = head[278:272];
  assign head_h = head[279];

  // path slots
  assign start = slot == 3'd0 && count != '0 && !batch_hold;
  assign record_release = serving && slot == 3'd7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= '0;
      serving <= 1'b0;
      batch_hold <= 1'b0;
      live <= '0;
    end else begin
      slot <= slot + 3'd1;
      if (start) begin
        serving <= 1'b1;
      end else if (record_release) begin
        serving <= 1'b0;
      end
      if (start && head[280]) begin
        batch_hold <= 1'b1;
      end else if (sums_sent) begin
        batch_hold <= 1'b0;
      end
      live <= {live[LAST_OFFSET-1:0], start};
    end
  end

  always_ff @(posedge clk) begin
    live_batch_end <= {live_batch_end[LAST_OFFSET-1:0], head[280]};
    live_job_end <= {live_job_end[LAST_OFFSET-1:0], head[280] && head[281]};
  end

  // exp32 of x from slot 1, i2f of aS, aV, aR and n in slots 0 to 3
  always_ff @(posedge clk) begin
    power_in <= head_x;
  end

  mcg_exp32 u_exp (
    .clk    (clk),
    .x      (power_in),
    .result (power)
  );

  always_comb begin
    case (slot)
      3'd0: convert_in = head_s;
      3'd1: convert_in = head_v;
      3'd2: convert_in = head_r;
      default: convert_in = {41'd0, head_n};
    endcase
  end

  mcg_fp32_i2f #(
    .WIDTH (48)
  ) u_i2f (
    .clk    (clk),
    .value  (convert_in),
    .result (converted)
  );

  assign negative = head_x[31] && head_x[30:0] != 31'd0 && !(head_x[30:23] == 8'hFF && head_x[22:0] != 23'd0);

  // The record leaves the queue after slot 7, so tr and H are kept for the
  // operations that come later.
  always_ff @(posedge clk) begin
    case (slot)
      3'd2: float_s <= converted;
      3'd3: float_v <= converted;
      3'd4: float_r <= converted;
      3'd5: begin
        float_n <= converted;
        c_part <= negative ? power : FP_ONE;
        slope <= negative ? power : FP_ZERO;
      end
      3'd7: begin
        knocked <= head_h;
        held_tr <= head_tr;
      end
      default: begin
      end
    endcase
  end

  // FMA A: 1 - c_part in slot 6, d_part in 3, d_part times S, V, R in 0, 1, 2
  always_comb begin
    case (slot)
      3'd6: begin
        fma_a_a = c_part;
        fma_a_b = FP_MINUS_ONE;
        fma_a_c = FP_ONE;
      end
      3'd3: begin
        fma_a_a = float_n;
        fma_a_b = coupon;
        fma_a_c = knocked ? FP_ZERO : one_minus;
      end
      3'd0: begin
        fma_a_a = d_part;
        fma_a_b = score_s;
        fma_a_c = FP_MINUS_ZERO;
      end
      3'd1: begin
        fma_a_a = d_part;
        fma_a_b = score_v;
        fma_a_c = FP_MINUS_ZERO;
      end
      default: begin
        fma_a_a = d_part;
        fma_a_b = score_r;
        fma_a_c = FP_MINUS_ZERO;
      end
    endcase
  end

  mcg_fp32_fma u_fma_a (
    .clk    (clk),
    .a      (fma_a_a),
    .b      (fma_a_b),
    .c      (fma_a_c),
    .result (fma_a_result)
  );

  // FMA B: S in slot 4, the pathwise Greeks in 6, 7 and 0, V in 1 and R in 2
  always_comb begin
    case (slot)
      3'd4: begin
        fma_b_a = float_s;
        fma_b_b = scale_delta;
      end
      3'd6: begin
        fma_b_a = slope;
        fma_b_b = head_ts;
      end
      3'd7: begin
        fma_b_a = slope;
        fma_b_b = head_tv;
      end
      3'd0: begin
        fma_b_a = slope;
        fma_b_b = held_tr;
      end
      3'd1: begin
        fma_b_a = float_v;
        fma_b_b = scale_vega;
      end
      default: begin
        fma_b_a = float_r;
        fma_b_b = scale_rho;
      end
    endcase
  end

  mcg_fp32_fma u_fma_b (
    .clk    (clk),
    .a      (fma_b_a),
    .b      (fma_b_b),
    .c      (FP_MINUS_ZERO),
    .result (fma_b_result)
  );

  // results held for later slots
  always_ff @(posedge clk) begin
    case (slot)
      3'd0: score_s <= fma_b_result;
      3'd2: one_minus <= fma_a_result;
      3'd4: greek4 <= fma_b_result;
      3'd5: score_v <= fma_b_result;
      3'd6: score_r <= fma_b_result;
      3'd7: d_part <= fma_a_result;
      default: begin
      end
    endcase
  end

  // Greeks in slot order 1, 4, 2, 3, 5, 6, 7, 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      greek_valid <= 1'b0;
    end else begin
      case (slot)
        3'd0: greek_valid <= live[15];
        3'd1: greek_valid <= live[16];
        3'd2: greek_valid <= live[9];
        3'd3: greek_valid <= live[10];
        3'd4: greek_valid <= live[19];
        3'd5: greek_valid <= live[20];
        3'd6: greek_valid <= live[21];
        default: greek_valid <= live[6];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    greek_batch_end <= slot == 3'd6 && live_batch_end[LAST_OFFSET];
    greek_job_end <= slot == 3'd6 && live_job_end[LAST_OFFSET];
    case (slot)
      3'd0: begin
        greek_index <= 3'd1;
        greek_value <= d_part;
      end
      3'd1: begin
        greek_index <= 3'd4;
        greek_value <= greek4;
      end
      3'd2: begin
        greek_index <= 3'd2;
        greek_value <= fma_b_result;
      end
      3'd3: begin
        greek_index <= 3'd3;
        greek_value <= fma_b_result;
      end
      3'd4: begin
        greek_index <= 3'd5;
        greek_value <= fma_a_result;
      end
      3'd5: begin
        greek_index <= 3'd6;
        greek_value <= fma_a_result;
      end
      3'd6: begin
        greek_index <= 3'd7;
        greek_value <= fma_a_result;
      end
      default: begin
        greek_index <= 3'd0;
        greek_value <= c_part;
      end
    endcase
  end

endmodule
