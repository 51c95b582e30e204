// Negombo-MCG top: four path lanes, the normal generator, sum banks and control.
module mcg_top #(
  parameter int ROUTE_STAGES = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_clk_en,
  input  logic         axi_rst_n,

  input  logic         job_valid,
  output logic         job_ready,
  input  logic         job_last,
  input  logic [127:0] job_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic         res_last,
  output logic [63:0]  res_data,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // clocks and resets
  logic       axi_clk;
  logic       axi_gap_clk;
  logic       axi_side_rst_n;
  logic       core_rst_seen_n;
  logic       core_rst_gap_n;
  logic [3:0] lane_rst_n;
  logic       normgen_rst_n;
  logic       front_rst_n;
  logic       seq_rst_n;
  logic       xbar_rst_n;
  logic [7:0] bank_rst_n;
  logic       regs_rst_n;
  logic       normal_rst_n;

  mcg_clkrst u_clkrst (
    .clk            (clk),
    .rst_n          (rst_n),
    .axi_clk_en     (axi_clk_en),
    .axi_rst_n      (axi_rst_n),
    .scan_en        (scan_en),
    .axi_clk        (axi_clk),
    .axi_gap_clk    (axi_gap_clk),
    .axi_side_rst_n (axi_side_rst_n),
    .core_rst_seen_n (core_rst_seen_n),
    .core_rst_gap_n (core_rst_gap_n),
    .lane_rst_n     (lane_rst_n),
    .normgen_rst_n  (normgen_rst_n),
    .front_rst_n    (front_rst_n),
    .seq_rst_n      (seq_rst_n),
    .xbar_rst_n     (xbar_rst_n),
    .bank_rst_n     (bank_rst_n),
    .regs_rst_n     (regs_rst_n),
    .normal_rst_n   (normal_rst_n)
  );

  // Scan chains are not stitched yet.
  assign scan_out = 4'd0;

  // lane ports
  logic [3:0]       lane_job_valid;
  logic [3:0]       lane_job_ready;
  logic [3:0]       lane_job_last;
  logic [3:0][63:0] lane_job_data;
  logic [3:0]       lane_nrm_valid;
  logic [3:0][63:0] lane_nrm_data;
  logic [3:0]       lane_nrm_credit;
  logic [3:0]       lane_upd_valid;
  logic [3:0]       lane_upd_ready;
  logic [3:0][63:0] lane_upd_data;
  logic [3:0][7:0]  lane_upd_pos;
  logic [3:0][2:0]  lane_upd_greek;
  logic [3:0]       lane_busy;
  logic [3:0]       lane_done;
  logic [3:0][7:0]  lane_tag;
  logic [3:0][3:0]  lane_scan_out;

  mcg_lane u_lane0 (
    .clk        (clk),
    .rst_n      (lane_rst_n[0]),
    .scan_en    (scan_en),
    .scan_in    (4'd0),
    .scan_out   (lane_scan_out[0]),
    .job_valid  (lane_job_valid[0]),
    .job_ready  (lane_job_ready[0]),
    .job_last   (lane_job_last[0]),
    .job_data   (lane_job_data[0]),
    .nrm_valid  (lane_nrm_valid[0]),
    .nrm_data   (lane_nrm_data[0]),
    .nrm_credit (lane_nrm_credit[0]),
    .upd_valid  (lane_upd_valid[0]),
    .upd_ready  (lane_upd_ready[0]),
    .upd_data   (lane_upd_data[0]),
    .upd_pos    (lane_upd_pos[0]),
    .upd_greek  (lane_upd_greek[0]),
    .sts_busy   (lane_busy[0]),
    .sts_done   (lane_done[0]),
    .sts_tag    (lane_tag[0])
  );

  mcg_lane u_lane1 (
    .clk        (clk),
    .rst_n      (lane_rst_n[1]),
    .scan_en    (scan_en),
    .scan_in    (4'd0),
    .scan_out   (lane_scan_out[1]),
    .job_valid  (lane_job_valid[1]),
    .job_ready  (lane_job_ready[1]),
    .job_last   (lane_job_last[1]),
    .job_data   (lane_job_data[1]),
    .nrm_valid  (lane_nrm_valid[1]),
    .nrm_data   (lane_nrm_data[1]),
    .nrm_credit (lane_nrm_credit[1]),
    .upd_valid  (lane_upd_valid[1]),
    .upd_ready  (lane_upd_ready[1]),
    .upd_data   (lane_upd_data[1]),
    .upd_pos    (lane_upd_pos[1]),
    .upd_greek  (lane_upd_greek[1]),
    .sts_busy   (lane_busy[1]),
    .sts_done   (lane_done[1]),
    .sts_tag    (lane_tag[1])
  );

  mcg_lane u_lane2 (
    .clk        (clk),
    .rst_n      (lane_rst_n[2]),
    .scan_en    (scan_en),
    .scan_in    (4'd0),
    .scan_out   (lane_scan_out[2]),
    .job_valid  (lane_job_valid[2]),
    .job_ready  (lane_job_ready[2]),
    .job_last   (lane_job_last[2]),
    .job_data   (lane_job_data[2]),
    .nrm_valid  (lane_nrm_valid[2]),
    .nrm_data   (lane_nrm_data[2]),
    .nrm_credit (lane_nrm_credit[2]),
    .upd_valid  (lane_upd_valid[2]),
    .upd_ready  (lane_upd_ready[2]),
    .upd_data   (lane_upd_data[2]),
    .upd_pos    (lane_upd_pos[2]),
    .upd_greek  (lane_upd_greek[2]),
    .sts_busy   (lane_busy[2]),
    .sts_done   (lane_done[2]),
    .sts_tag    (lane_tag[2])
  );

  mcg_lane u_lane3 (
    .clk        (clk),
    .rst_n      (lane_rst_n[3]),
    .scan_en    (scan_en),
    .scan_in    (4'd0),
    .scan_out   (lane_scan_out[3]),
    .job_valid  (lane_job_valid[3]),
    .job_ready  (lane_job_ready[3]),
    .job_last   (lane_job_last[3]),
    .job_data   (lane_job_data[3]),
    .nrm_valid  (lane_nrm_valid[3]),
    .nrm_data   (lane_nrm_data[3]),
    .nrm_credit (lane_nrm_credit[3]),
    .upd_valid  (lane_upd_valid[3]),
    .upd_ready  (lane_upd_ready[3]),
    .upd_data   (lane_upd_data[3]),
    .upd_pos    (lane_upd_pos[3]),
    .upd_greek  (lane_upd_greek[3]),
    .sts_busy   (lane_busy[3]),
    .sts_done   (lane_done[3]),
    .sts_tag    (lane_tag[3])
  );

  // generator ports
  logic        cfg_valid;
  logic        cfg_ready;
  logic [1:0]  cfg_lane;
  logic [5:0]  cfg_addr;
  logic [63:0] cfg_data;
  logic        tbl_valid;
  logic [6:0]  tbl_addr;
  logic [63:0] tbl_data;
  logic        tbl_busy;
  logic [3:0]  gen_nrm_valid;
  logic [63:0] gen_nrm_data;
  logic [3:0]  gen_nrm_credit;
  logic [3:0]  gen_scan_out;

  mcg_normgen u_normgen (
    .clk        (clk),
    .rst_n      (normgen_rst_n),
    .scan_en    (scan_en),
    .scan_in    (4'd0),
    .scan_out   (gen_scan_out),
    .cfg_valid  (cfg_valid),
    .cfg_ready  (cfg_ready),
    .cfg_lane   (cfg_lane),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .tbl_valid  (tbl_valid),
    .tbl_addr   (tbl_addr),
    .tbl_data   (tbl_data),
    .tbl_busy   (tbl_busy),
    .nrm_valid  (gen_nrm_valid),
    .nrm_data   (gen_nrm_data),
    .nrm_credit (gen_nrm_credit)
  );

  // normals, landed at the generator edge and registered again per lane
  logic [3:0]  nrm_land_valid;
  logic [63:0] nrm_land_data;

  always_ff @(posedge clk) begin
    if (!normal_rst_n) begin
      nrm_land_valid <= '0;
      lane_nrm_valid <= '0;
      gen_nrm_credit <= '0;
    end else begin
      nrm_land_valid <= gen_nrm_valid;
      lane_nrm_valid <= nrm_land_valid;
      gen_nrm_credit <= lane_nrm_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (|gen_nrm_valid) begin
      nrm_land_data <= gen_nrm_data;
    end
  end

  for (genvar l = 0; l < 4; l++) begin : g_normal
    always_ff @(posedge clk) begin
      if (nrm_land_valid[l]) begin
        lane_nrm_data[l] <= nrm_land_data;
      end
    end
  end

  // descriptor intake
  logic         core_up;
  logic         item_valid;
  logic         item_ready;
  logic [1:0]   item_kind;
  logic         item_first;
  logic         item_final;
  logic         item_cfg;
  logic [5:0]   item_cfg_base;
  logic [127:0] item_data;
  logic         start_ok;
  logic         head_taken;

  mcg_front u_front (
    .clk           (clk),
    .rst_n         (front_rst_n),
    .enable        (core_up && core_rst_seen_n),
    .start_ok      (start_ok),
    .head_taken    (head_taken),
    .job_valid     (job_valid),
    .job_ready     (job_ready),
    .job_last      (job_last),
    .job_data      (job_data),
    .item_valid    (item_valid),
    .item_ready    (item_ready),
    .item_kind     (item_kind),
    .item_first    (item_first),
    .item_final    (item_final),
    .item_cfg      (item_cfg),
    .item_cfg_base (item_cfg_base),
    .item_data     (item_data)
  );

  // crossbar and banks
  logic [7:0]       bank_valid;
  logic [7:0][7:0]  bank_addr;
  logic [7:0][63:0] bank_data;
  logic             xbar_busy;
  logic [7:0]       drain_valid;
  logic [7:0]       drain_addr;
  logic             drain_clear;
  logic [7:0]       drain_return;
  logic [7:0][63:0] drain_data;
  logic [7:0]       upd_written;
  logic [7:0]       bank_busy;
  logic [7:0]       bank_clear_done;
  logic             fabric_busy;

  mcg_xbar #(
    .ROUTE_STAGES (ROUTE_STAGES)
  ) u_xbar (
    .clk        (clk),
    .rst_n      (xbar_rst_n),
    .upd_valid  (lane_upd_valid),
    .upd_ready  (lane_upd_ready),
    .upd_data   (lane_upd_data),
    .upd_pos    (lane_upd_pos),
    .upd_greek  (lane_upd_greek),
    .bank_valid (bank_valid),
    .bank_addr  (bank_addr),
    .bank_data  (bank_data),
    .busy       (xbar_busy)
  );

  for (genvar b = 0; b < 8; b++) begin : g_bank
    mcg_bank u_bank (
      .clk          (clk),
      .rst_n        (bank_rst_n[b]),
      .upd_valid    (bank_valid[b]),
      .upd_addr     (bank_addr[b]),
      .upd_data     (bank_data[b]),
      .drain_valid  (drain_valid[b]),
      .drain_addr   (drain_addr),
      .drain_clear  (drain_clear),
      .drain_return (drain_return[b]),
      .drain_data   (drain_data[b]),
      .upd_written  (upd_written[b]),
      .busy         (bank_busy[b]),
      .clear_done   (bank_clear_done[b])
    );
  end

  always_ff @(posedge clk) begin
    if (!xbar_rst_n) begin
      fabric_busy <= 1'b1;
    end else begin
      fabric_busy <= xbar_busy || (|bank_busy);
    end
  end

  // sequencer
  logic        tbl_load;
  logic        quiet;
  logic [3:0]  busy_seen;
  logic        done_sent;
  logic        error_sent;
  logic [31:0] error_word;

  mcg_seq u_seq (
    .clk             (clk),
    .rst_n           (seq_rst_n),
    .head_taken      (head_taken),
    .start_ok        (start_ok),
    .item_valid      (item_valid),
    .item_ready      (item_ready),
    .item_kind       (item_kind),
    .item_first      (item_first),
    .item_final      (item_final),
    .item_cfg        (item_cfg),
    .item_cfg_base   (item_cfg_base),
    .item_data       (item_data),
    .lane_job_valid  (lane_job_valid),
    .lane_job_ready  (lane_job_ready),
    .lane_job_last   (lane_job_last),
    .lane_job_data   (lane_job_data),
    .lane_busy       (lane_busy),
    .lane_done       (lane_done),
    .lane_tag        (lane_tag),
    .cfg_valid       (cfg_valid),
    .cfg_ready       (cfg_ready),
    .cfg_lane        (cfg_lane),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .bank_clear_done (bank_clear_done),
    .fabric_busy     (fabric_busy),
    .drain_valid     (drain_valid),
    .drain_addr      (drain_addr),
    .drain_clear     (drain_clear),
    .drain_return    (drain_return),
    .drain_data      (drain_data),
    .res_enable      (core_rst_seen_n),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_last        (res_last),
    .res_data        (res_data),
    .tbl_load        (tbl_load),
    .quiet           (quiet),
    .busy_seen       (busy_seen),
    .core_up         (core_up),
    .done_sent       (done_sent),
    .error_sent      (error_sent),
    .error_word      (error_word)
  );

  // registers
  mcg_axi u_axi (
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_side_rst_n),
    .clk           (clk),
    .axi_gap_clk   (axi_gap_clk),
    .axi_clk_en    (axi_clk_en),
    .rst_n         (regs_rst_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .core_up       (core_up),
    .core_rst_port_n (rst_n),
    .core_rst_seen_n (core_rst_seen_n),
    .core_rst_gap_n (core_rst_gap_n),
    .lane_busy     (busy_seen),
    .quiet         (quiet),
    .tbl_busy      (tbl_busy),
    .done_sent     (done_sent),
    .error_sent    (error_sent),
    .error_word    (error_word),
    .upd_written   (upd_written),
    .nrm_delivered (lane_nrm_valid),
    .tbl_load      (tbl_load),
    .tbl_valid     (tbl_valid),
    .tbl_addr      (tbl_addr),
    .tbl_data      (tbl_data)
  );

endmodule
