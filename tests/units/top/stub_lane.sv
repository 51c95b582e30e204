// Behavioural stand-in for mcg_lane, for the top's unit testbench only.
module mcg_lane (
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

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    WAIT_NORMALS,
    HOLD,
    SEND,
    FINISH
  } state_t;

  state_t      state;
  int          index;
  logic [63:0] first_half;
  logic [63:0] digest;
  logic [63:0] normal_sum;
  int          normals;
  int          batch;
  int          starts;
  int          discards;

  assign scan_out = 4'd0;
  assign job_ready = rst_n && (state == IDLE || state == LOAD);
  assign upd_pos = first_half[23:16];
  assign sts_tag = first_half[15:8];
  assign upd_data = digest + normal_sum + 64'(upd_greek) + 64'(16 * batch);

  always_ff @(posedge clk) begin
    sts_done <= 1'b0;
    nrm_credit <= nrm_valid;
    if (!rst_n) begin
      state <= IDLE;
      sts_busy <= 1'b0;
      upd_valid <= 1'b0;
      index <= 0;
      digest <= '0;
      normal_sum <= '0;
      normals <= 0;
    end else begin
      if (nrm_valid) begin
        normal_sum <= normal_sum + nrm_data;
        normals <= normals + 1;
      end
      case (state)
        IDLE, LOAD: begin
          if (job_valid && job_ready) begin
            sts_busy <= 1'b1;
            if (job_last) begin
              if (job_data[0]) begin
                state <= WAIT_NORMALS;
                starts <= starts + 1;
              end else begin
                state <= FINISH;
                discards <= discards + 1;
              end
            end else begin
              if (index == 0) begin
                first_half <= job_data;
              end
              digest <= {digest[62:0], digest[63]} ^ job_data;
              index <= index + 1;
              state <= LOAD;
            end
          end
        end
        WAIT_NORMALS: begin
          if (normals == stub_pkg::NORMALS) begin
            state <= HOLD;
          end
        end
        HOLD: begin
          if (stub_pkg::release_updates || int'(sts_tag) == stub_pkg::release_tag) begin
            state <= SEND;
            upd_valid <= 1'b1;
            upd_greek <= 3'd0;
            batch <= 0;
          end
        end
        SEND: begin
          if (upd_ready) begin
            upd_greek <= upd_greek + 3'd1;
            if (upd_greek == 3'd7) begin
              batch <= batch + 1;
              if (batch + 1 == int'(first_half[55:40])) begin
                upd_valid <= 1'b0;
                sts_done <= 1'b1;
                state <= FINISH;
              end
            end
          end
        end
        FINISH: begin
          sts_busy <= 1'b0;
          index <= 0;
          digest <= '0;
          normal_sum <= '0;
          normals <= 0;
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  initial begin
    starts = 0;
    discards = 0;
  end

endmodule
