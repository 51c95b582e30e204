// Descriptor intake: checks every field of each word as it streams past.
//
// A fault in D0 turns the whole packet into one error item and the rest is
// skipped. After a good D0 every word goes to the sequencer as it arrives,
// and a later fault (reserved bits, coupon mask, length) ends the packet with
// a discard item that carries the error record. Items leave through a skid
// buffer, so the checks end at a register.
//
// The first word of a packet is taken only while the sequencer reports a
// lane free for it (start_ok), counting the packets already between this
// port and the sequencer, so job_ready stays low while every lane is busy.
module mcg_front (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,
  input  logic         start_ok,
  output logic         head_taken,

  input  logic         job_valid,
  output logic         job_ready,
  input  logic         job_last,
  input  logic [127:0] job_data,

  output logic         item_valid,
  input  logic         item_ready,
  output logic [1:0]   item_kind,
  output logic         item_first,
  output logic         item_final,
  output logic         item_cfg,
  output logic [5:0]   item_cfg_base,
  output logic [127:0] item_data
);

  import mcg_pkg::*;

  localparam logic [1:0] ITEM_WORD = 2'd0;
  localparam logic [1:0] ITEM_DISCARD = 2'd1;
  localparam logic [1:0] ITEM_ERROR = 2'd2;
  localparam logic [1:0] ITEM_DRAIN = 2'd3;

  typedef enum logic [1:0] {
    HEAD,
    BODY,
    SKIP
  } state_t;

  state_t       state;

  logic         port_ready;
  logic         word_valid;
  logic         word_ready;
  logic         word_last;
  logic [127:0] word;

  logic         push;
  logic         push_ready;
  logic [1:0]   kind;
  logic         first;
  logic         final_word;
  logic         cfg;
  logic [5:0]   cfg_base;
  logic [127:0] payload;
  logic         fault;
  logic [7:0]   fault_code;
  logic [7:0]   fault_index;

  logic [7:0]   index;
  logic [7:0]   last_index;
  logic [7:0]   tag;
  logic [6:0]   steps;
  logic [1:0]   part;
  logic [2:0]   underlying;

  // The next word taken at the port starts a packet.
  logic         at_head;
  logic         port_open;

  assign port_open = enable && (!at_head || start_ok);
  assign head_taken = job_valid && job_ready && at_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      at_head <= 1'b1;
    end else if (job_valid && job_ready) begin
      at_head <= job_last;
    end
  end

  // port register
  mcg_skid #(
    .WIDTH (129)
  ) u_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (job_valid && port_open),
    .in_ready  (port_ready),
    .in_data   ({job_last, job_data}),
    .out_valid (word_valid),
    .out_ready (word_ready),
    .out_data  ({word_last, word})
  );

  assign job_ready = port_ready && port_open;

  // D0 fields
  logic [3:0] opcode;
  logic [3:0] head_u;
  logic [6:0] head_n;
  logic [15:0] head_b;
  logic [6:0] head_t;
  logic [8:0] drain_end;

  assign opcode = word[3:0];
  assign head_u = word[27:24];
  assign head_n = word[38:32];
  assign head_b = word[55:40];
  assign head_t = word[62:56];
  assign drain_end = {1'b0, word[23:16]} + {1'b0, word[31:24]};

  logic run_reserved;
  logic run_field;
  logic drain_reserved;
  logic drain_field;

  assign run_reserved = (word[7:4] != 4'd0) || (word[31:28] != 4'd0) || word[39] || word[63];
  assign run_field = (head_u == 4'd0) || (head_u > 4'd8)
                  || head_n[0] || (head_n < 7'd8) || (head_n > 7'd64)
                  || (head_b == 16'd0)
                  || (head_t == 7'd0) || (head_t > 7'd64);
  assign drain_reserved = (word[7:4] != 4'd0) || (word[127:33] != '0);
  assign drain_field = drain_end > 9'd255;

  // later words
  logic [63:0] mask_allowed;
  logic        mask_fault;
  logic        body_reserved;
  logic        is_e2;

  always_comb begin
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      mask_allowed[bit_index] = 7'(bit_index) < steps;
    end
  end

  assign mask_fault = (index == 8'd1) && ((word[63:0] & ~mask_allowed) != 64'd0);
  assign is_e2 = (index >= 8'd5) && (part == 2'd2);
  assign body_reserved = ((index == 8'd4) && ((word[119:117] != 3'd0) || (word[127:125] != 3'd0)))
                      || (is_e2 && (word[127:80] != '0));

  // checks in word order: opcode, reserved bit, field, length
  always_comb begin
    fault = 1'b0;
    fault_code = 8'd0;
    fault_index = index;
    kind = ITEM_WORD;
    first = 1'b0;
    final_word = 1'b0;
    cfg = 1'b0;
    cfg_base = 6'd0;
    payload = word;

    if (state == HEAD) begin
      fault_index = 8'd0;
      if (opcode == OP_RUN) begin
        first = 1'b1;
        cfg = 1'b1;
        cfg_base = 6'd1;
        if (run_reserved) begin
          fault = 1'b1;
          fault_code = ERR_RESERVED;
        end else if (run_field) begin
          fault = 1'b1;
          fault_code = ERR_FIELD;
        end else if (word_last) begin
          fault = 1'b1;
          fault_code = ERR_LENGTH;
        end
      end else if (opcode == OP_DRAIN) begin
        kind = ITEM_DRAIN;
        if (drain_reserved) begin
          fault = 1'b1;
          fault_code = ERR_RESERVED;
        end else if (drain_field) begin
          fault = 1'b1;
          fault_code = ERR_FIELD;
        end else if (!word_last) begin
          fault = 1'b1;
          fault_code = ERR_LENGTH;
          fault_index = 8'd1;
        end
      end else begin
        fault = 1'b1;
        fault_code = ERR_OPCODE;
      end
    end else begin
      final_word = index == last_index;
      cfg = is_e2;
      cfg_base = 6'd16 + {2'd0, underlying, 1'b0};
      if (body_reserved) begin
        fault = 1'b1;
        fault_code = ERR_RESERVED;
      end else if (mask_fault) begin
        fault = 1'b1;
        fault_code = ERR_FIELD;
      end else if (word_last && !final_word) begin
        fault = 1'b1;
        fault_code = ERR_LENGTH;
      end else if (!word_last && final_word) begin
        fault = 1'b1;
        fault_code = ERR_LENGTH;
        fault_index = index + 8'd1;
      end
    end

    if (fault) begin
      kind = (state == HEAD) ? ITEM_ERROR : ITEM_DISCARD;
      payload = {64'd0, 32'd0, fault_index, fault_code, (state == HEAD) ? word[15:8] : tag, 4'd0, REC_ERROR};
    end
  end

  // word handshake
  assign word_ready = (state == SKIP) || push_ready;
  assign push = word_valid && (state != SKIP) && push_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= HEAD;
    end else if (word_valid && word_ready) begin
      if (word_last) begin
        state <= HEAD;
      end else if (state == SKIP || fault) begin
        state <= SKIP;
      end else begin
        state <= BODY;
      end
    end
  end

  // position within the run descriptor
  always_ff @(posedge clk) begin
    if (push && state == HEAD) begin
      index      <= 8'd1;
      last_index <= 8'd4 + 8'(head_u) * 8'd3;
      tag        <= word[15:8];
      steps      <= head_t;
      part       <= 2'd0;
      underlying <= 3'd0;
    end else if (push) begin
      index <= index + 8'd1;
      if (index >= 8'd5) begin
        part <= (part == 2'd2) ? 2'd0 : part + 2'd1;
        if (part == 2'd2) begin
          underlying <= underlying + 3'd1;
        end
      end
    end
  end

  // item register
  mcg_skid #(
    .WIDTH (139)
  ) u_item (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (push),
    .in_ready  (push_ready),
    .in_data   ({kind, first, final_word, cfg, cfg_base, payload}),
    .out_valid (item_valid),
    .out_ready (item_ready),
    .out_data  ({item_kind, item_first, item_final, item_cfg, item_cfg_base, item_data})
  );

endmodule
