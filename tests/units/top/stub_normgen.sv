// Behavioural stand-in for mcg_normgen, for the top's unit testbench only.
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

  logic [3:0][63:0] digest;
  logic [3:0][63:0] base;
  int               pending [4];
  int               sent [4];
  int               credits [4];
  logic [63:0]      table_mem [128];
  int               table_writes;
  int               bad_table_writes;
  int               starts;
  int               discards;
  logic [1:0]       turn;

  assign scan_out = 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ready <= 1'b0;
    end else begin
      cfg_ready <= !stub_pkg::cfg_stall && ($urandom_range(0, 3) != 0);
    end
  end

  always_ff @(posedge clk) begin
    logic picked;
    nrm_valid <= '0;
    if (!rst_n) begin
      digest <= '0;
      for (int l = 0; l < 4; l++) begin
        pending[l] = 0;
        sent[l] = 0;
        credits[l] = 16;
      end
      tbl_busy <= 1'b0;
      turn <= 2'd0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        if (nrm_credit[l]) begin
          credits[l] = credits[l] + 1;
        end
      end

      if (cfg_valid && cfg_ready) begin
        if (cfg_addr == 6'd63) begin
          if (cfg_data[0]) begin
            pending[cfg_lane] = stub_pkg::NORMALS;
            sent[cfg_lane] = 0;
            base[cfg_lane] <= digest[cfg_lane];
            starts <= starts + 1;
          end else begin
            discards <= discards + 1;
          end
          digest[cfg_lane] <= '0;
        end else begin
          digest[cfg_lane] <= digest[cfg_lane] + cfg_data * 64'(cfg_addr + 6'd1);
        end
      end

      picked = 1'b0;
      for (int step = 0; step < 4; step++) begin
        int l;
        l = (int'(turn) + step) % 4;
        if (!picked && pending[l] > 0 && credits[l] > 0 && !(cfg_valid && cfg_ready && cfg_lane == 2'(l))) begin
          picked = 1'b1;
          nrm_valid[l] <= 1'b1;
          nrm_data <= base[l] + 64'(sent[l]);
          pending[l] = pending[l] - 1;
          sent[l] = sent[l] + 1;
          credits[l] = credits[l] - 1;
          turn <= 2'(l + 1);
        end
      end

      tbl_busy <= (pending[0] + pending[1] + pending[2] + pending[3]) != 0;

      if (tbl_valid) begin
        table_mem[tbl_addr] <= tbl_data;
        table_writes <= table_writes + 1;
        if (tbl_busy) begin
          bad_table_writes <= bad_table_writes + 1;
        end
      end
    end
  end

  initial begin
    table_writes = 0;
    bad_table_writes = 0;
    starts = 0;
    discards = 0;
  end

endmodule
