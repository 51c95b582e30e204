// Job sequencer: hands descriptors to lanes and the generator, drains sums.
//
// A run descriptor takes the lowest-numbered free lane and streams to it as
// 64-bit halves while its seed, D0 and E2 words go to the generator context,
// then both get start or discard. A drain waits until every lane is free and
// nothing is left between the lanes and the banks, then reads each position's
// eight sums bank by bank and only then takes the next item. Done, error and
// drain records share one result register, and a drain packet is never split.
module mcg_seq (
  input  logic             clk,
  input  logic             rst_n,

  // packet starts at the front end's port
  input  logic             head_taken,
  output logic             start_ok,

  // items from the front end
  input  logic             item_valid,
  output logic             item_ready,
  input  logic [1:0]       item_kind,
  input  logic             item_first,
  input  logic             item_final,
  input  logic             item_cfg,
  input  logic [5:0]       item_cfg_base,
  input  logic [127:0]     item_data,

  // lane job ports and status
  output logic [3:0]       lane_job_valid,
  input  logic [3:0]       lane_job_ready,
  output logic [3:0]       lane_job_last,
  output logic [3:0][63:0] lane_job_data,
  input  logic [3:0]       lane_busy,
  input  logic [3:0]       lane_done,
  input  logic [3:0][7:0]  lane_tag,

  // generator contexts
  output logic             cfg_valid,
  input  logic             cfg_ready,
  output logic [1:0]       cfg_lane,
  output logic [5:0]       cfg_addr,
  output logic [63:0]      cfg_data,

  // banks
  input  logic [7:0]       bank_clear_done,
  input  logic             fabric_busy,
  output logic [7:0]       drain_valid,
  output logic [7:0]       drain_addr,
  output logic             drain_clear,
  input  logic [7:0]       drain_return,
  input  logic [7:0][63:0] drain_data,

  // results
  input  logic             res_enable,
  output logic             res_valid,
  input  logic             res_ready,
  output logic             res_last,
  output logic [63:0]      res_data,

  // register file
  input  logic             tbl_load,
  output logic             quiet,
  output logic [3:0]       busy_seen,
  output logic             core_up,
  output logic             done_sent,
  output logic             error_sent,
  output logic [31:0]      error_word
);

  import mcg_pkg::*;

  localparam logic [1:0] ITEM_WORD = 2'd0;
  localparam logic [1:0] ITEM_DISCARD = 2'd1;
  localparam logic [1:0] ITEM_ERROR = 2'd2;
  localparam logic [1:0] ITEM_DRAIN = 2'd3;

  localparam logic [1:0] SENT_OTHER = 2'd0;
  localparam logic [1:0] SENT_DONE = 2'd1;
  localparam logic [1:0] SENT_ERROR = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    STREAM,
    COMMAND,
    REPORT,
    FENCE,
    HEADER,
    DRAIN
  } state_t;

  state_t state;

  // core ready once every bank is cleared
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_up <= 1'b0;
    end else begin
      core_up <= &bank_clear_done;
    end
  end

  // lane status registers
  logic [3:0]      busy_q;
  logic [3:0]      done_q;
  logic [3:0][7:0] tag_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= '0;
      done_q <= '0;
    end else begin
      busy_q <= lane_busy;
      done_q <= lane_done;
    end
  end

  always_ff @(posedge clk) begin
    tag_q <= lane_tag;
  end

  assign busy_seen = busy_q;

  // lane ownership
  logic [3:0]      claimed;
  logic [3:0]      delivered;
  logic [3:0]      seen_busy;
  logic [3:0]      done_pending;
  logic [3:0][7:0] done_tag;
  logic [3:0][7:0] position;
  logic [3:0]      free;
  logic [1:0]      pick;
  logic            any_free;
  logic [1:0]      lane;
  logic            claim;

  assign free = ~claimed & ~busy_q & ~done_q & ~done_pending;
  assign any_free = |free;

  always_comb begin
    pick = 2'd0;
    for (int l = 3; l >= 0; l--) begin
      if (free[l]) begin
        pick = 2'(l);
      end
    end
  end

  // Packet starts. A packet whose first word the front end has taken is
  // pending until this sequencer claims a lane for it or takes it as an error
  // or a drain. A new packet may start while more lanes are free or finishing
  // than packets are pending. A lane counts from the cycle after its done
  // pulse, as it is free again by the time such a packet can reach the claim.
  logic [3:0] opening;
  logic [2:0] open_count;
  logic [2:0] pending;
  logic       head_resolved;

  assign opening = ~claimed & (~busy_q | done_q | done_pending);
  assign head_resolved = claim || (state == IDLE && item_valid
                                   && (item_kind == ITEM_ERROR || item_kind == ITEM_DRAIN));

  always_comb begin
    open_count = '0;
    for (int l = 0; l < 4; l++) begin
      open_count = open_count + 3'(opening[l]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= pending + 3'(head_taken) - 3'(head_resolved);
    end
  end

  assign start_ok = open_count > pending;

  // lane job registers
  logic [3:0] job_push;
  logic [3:0] job_push_ready;
  logic       job_word_last;
  logic [63:0] job_word;
  logic [3:0] job_taken_last;

  for (genvar l = 0; l < 4; l++) begin : g_lane
    mcg_skid #(
      .WIDTH (65)
    ) u_job (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (job_push[l]),
      .in_ready  (job_push_ready[l]),
      .in_data   ({job_word_last, job_word}),
      .out_valid (lane_job_valid[l]),
      .out_ready (lane_job_ready[l]),
      .out_data  ({lane_job_last[l], lane_job_data[l]})
    );

    assign job_taken_last[l] = lane_job_valid[l] && lane_job_ready[l] && lane_job_last[l];
  end

  // A lane stays claimed until it has taken the command word and its busy
  // flag has been seen, because busy reaches us some cycles after the words.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claimed   <= '0;
      delivered <= '0;
      seen_busy <= '0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        if (claim && pick == 2'(l)) begin
          claimed[l] <= 1'b1;
        end else if (claimed[l] && delivered[l] && seen_busy[l]) begin
          claimed[l]   <= 1'b0;
          delivered[l] <= 1'b0;
          seen_busy[l] <= 1'b0;
        end else begin
          if (job_taken_last[l]) begin
            delivered[l] <= 1'b1;
          end
          if (claimed[l] && busy_q[l]) begin
            seen_busy[l] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (claim) begin
      position[pick] <= item_data[23:16];
    end
  end

  // generator context register
  logic       cfg_push;
  logic       cfg_push_ready;
  logic [5:0] cfg_word_addr;
  logic [63:0] cfg_word;

  mcg_skid #(
    .WIDTH (72)
  ) u_cfg (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (cfg_push),
    .in_ready  (cfg_push_ready),
    .in_data   ({lane, cfg_word_addr, cfg_word}),
    .out_valid (cfg_valid),
    .out_ready (cfg_ready),
    .out_data  ({cfg_lane, cfg_addr, cfg_data})
  );

  // result register
  logic        res_push;
  logic        res_push_ready;
  logic        res_push_last;
  logic [63:0] res_push_data;
  logic [1:0]  res_push_kind;
  logic [1:0]  res_kind;
  logic        res_last_bit;
  logic        res_held;

  mcg_skid #(
    .WIDTH (67)
  ) u_result (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (res_push),
    .in_ready  (res_push_ready),
    .in_data   ({res_push_kind, res_push_last, res_push_data}),
    .out_valid (res_held),
    .out_ready (res_ready && res_enable),
    .out_data  ({res_kind, res_last_bit, res_data})
  );

  assign res_valid = res_held && res_enable;
  assign res_last = res_valid && res_last_bit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_sent  <= 1'b0;
      error_sent <= 1'b0;
    end else begin
      done_sent  <= res_valid && res_ready && (res_kind == SENT_DONE);
      error_sent <= res_valid && res_ready && (res_kind == SENT_ERROR);
    end
  end

  always_ff @(posedge clk) begin
    error_word <= res_data[31:0];
  end

  // sequencer state
  logic        phase;
  logic        command;
  logic [63:0] record;
  logic        stream_step;
  logic        command_step;
  logic        fsm_push;
  logic        fsm_push_last;
  logic [63:0] fsm_push_data;
  logic [1:0]  fsm_push_kind;
  logic        fence_clear;
  logic        drain_done;

  logic [7:0]  drain_first;
  logic        drain_clear_flag;
  logic [11:0] drain_total;
  logic [11:0] issue_index;
  logic [11:0] collect_index;
  logic [11:0] in_flight;
  logic        issue;
  logic [7:0]  word_ready;
  logic        collect;

  assign fence_clear = !tbl_load && (claimed == '0) && (busy_q == '0) && (done_q == '0)
                    && (done_pending == '0) && !fabric_busy && !cfg_valid;

  assign stream_step = (state == STREAM) && item_valid && (item_kind == ITEM_WORD)
                    && job_push_ready[lane] && (!item_cfg || cfg_push_ready);
  assign command_step = (state == COMMAND) && job_push_ready[lane] && cfg_push_ready;

  assign claim = (state == IDLE) && item_valid && (item_kind == ITEM_WORD) && item_first && !tbl_load && any_free;

  // lane and generator words
  always_comb begin
    job_push = '0;
    job_word_last = 1'b0;
    job_word = phase ? item_data[127:64] : item_data[63:0];
    cfg_push = 1'b0;
    cfg_word_addr = item_cfg_base ^ {5'd0, phase};
    cfg_word = job_word;

    if (stream_step) begin
      job_push[lane] = 1'b1;
      cfg_push = item_cfg;
    end

    if (state == COMMAND) begin
      job_word_last = 1'b1;
      job_word = {63'd0, command};
      cfg_word_addr = 6'd63;
      cfg_word = {63'd0, command};
      if (command_step) begin
        job_push[lane] = 1'b1;
        cfg_push = 1'b1;
      end
    end
  end

  // records from the state machine
  always_comb begin
    fsm_push = 1'b0;
    fsm_push_last = 1'b1;
    fsm_push_data = record;
    fsm_push_kind = SENT_ERROR;

    case (state)
      REPORT: begin
        fsm_push = 1'b1;
      end
      HEADER: begin
        fsm_push = 1'b1;
        fsm_push_last = 1'b0;
        fsm_push_kind = SENT_OTHER;
      end
      DRAIN: begin
        fsm_push = word_ready[collect_index[2:0]];
        fsm_push_last = collect_index == drain_total - 12'd1;
        fsm_push_data = drain_data[collect_index[2:0]];
        fsm_push_kind = SENT_OTHER;
      end
      default: begin
      end
    endcase
  end

  // result arbitration, done records only when the state machine has none
  logic       done_any;
  logic [1:0] done_lane;

  assign done_any = |done_pending;

  always_comb begin
    done_lane = 2'd0;
    for (int l = 3; l >= 0; l--) begin
      if (done_pending[l]) begin
        done_lane = 2'(l);
      end
    end
  end

  always_comb begin
    res_push = 1'b0;
    res_push_last = 1'b1;
    res_push_data = {38'd0, done_lane, position[done_lane], done_tag[done_lane], 4'd0, REC_DONE};
    res_push_kind = SENT_DONE;
    if (fsm_push) begin
      res_push = res_push_ready;
      res_push_last = fsm_push_last;
      res_push_data = fsm_push_data;
      res_push_kind = fsm_push_kind;
    end else if (done_any && state != DRAIN) begin
      res_push = res_push_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_pending <= '0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        if (done_q[l]) begin
          done_pending[l] <= 1'b1;
        end else if (res_push && !fsm_push && done_lane == 2'(l)) begin
          done_pending[l] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (done_q[l]) begin
        done_tag[l] <= tag_q[l];
      end
    end
  end

  // item handling
  always_comb begin
    item_ready = 1'b0;
    case (state)
      IDLE: item_ready = item_valid && (item_kind == ITEM_ERROR || item_kind == ITEM_DISCARD);
      STREAM: item_ready = (stream_step && phase) || (item_valid && item_kind == ITEM_DISCARD);
      DRAIN: item_ready = drain_done;
      default: item_ready = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      phase <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (item_valid) begin
            if (claim) begin
              state <= STREAM;
              phase <= 1'b0;
            end else if (item_kind == ITEM_ERROR) begin
              state <= REPORT;
            end else if (item_kind == ITEM_DRAIN) begin
              state <= FENCE;
            end
          end
        end
        STREAM: begin
          if (stream_step) begin
            phase <= !phase;
            if (phase && item_final) begin
              state <= COMMAND;
            end
          end else if (item_valid && item_kind == ITEM_DISCARD) begin
            state <= COMMAND;
          end
        end
        COMMAND: begin
          if (command_step) begin
            state <= command ? IDLE : REPORT;
          end
        end
        REPORT: begin
          if (res_push) begin
            state <= IDLE;
          end
        end
        FENCE: begin
          if (fence_clear) begin
            state <= HEADER;
          end
        end
        HEADER: begin
          if (res_push) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (drain_done) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (claim) begin
      lane <= pick;
    end
    if (state == STREAM && stream_step && phase && item_final) begin
      command <= 1'b1;
    end
    if (state == STREAM && !stream_step && item_valid && item_kind == ITEM_DISCARD) begin
      command <= 1'b0;
      record  <= item_data[63:0];
    end
    if (state == IDLE && item_valid && item_kind == ITEM_ERROR) begin
      record <= item_data[63:0];
    end
    if (state == IDLE && item_valid && item_kind == ITEM_DRAIN) begin
      record           <= {31'd0, item_data[32:8], 4'd0, REC_DRAIN};
      drain_first      <= item_data[23:16];
      drain_clear_flag <= item_data[32];
      drain_total      <= {1'b0, item_data[31:24] + 8'd1, 3'd0};
      if (item_data[31:24] == 8'hFF) begin
        drain_total <= 12'd2048;
      end
    end
  end

  // Drain reads go to bank 0 to 7 in turn and each bank keeps its word in
  // its hold register. A bank gets its next read only after that word is
  // taken, so at most eight words are out at once.
  assign in_flight = issue_index - collect_index;
  assign issue = (state == DRAIN) && (issue_index != drain_total) && (in_flight < 12'd8);
  assign collect = (state == DRAIN) && res_push;
  assign drain_done = collect && fsm_push_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid <= '0;
    end else begin
      drain_valid <= '0;
      if (issue) begin
        drain_valid[issue_index[2:0]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      drain_addr  <= drain_first + issue_index[10:3];
      drain_clear <= drain_clear_flag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || state == HEADER) begin
      issue_index   <= 12'd0;
      collect_index <= 12'd0;
    end else begin
      if (issue) begin
        issue_index <= issue_index + 12'd1;
      end
      if (collect) begin
        collect_index <= collect_index + 12'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_ready <= '0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        if (drain_return[b]) begin
          word_ready[b] <= 1'b1;
        end else if (collect && collect_index[2:0] == 3'(b)) begin
          word_ready[b] <= 1'b0;
        end
      end
    end
  end

  // generator and lanes quiet enough for a table load
  assign quiet = (claimed == '0) && (busy_q == '0) && !cfg_valid
              && (state != STREAM) && (state != COMMAND);

endmodule
