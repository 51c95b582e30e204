// Update latency probe: one update at a time from each lane to each bank,
// counted from the lane's output register to the bank's SRAM write.
`timescale 1ns/1ps
module mcg_update_probe;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         axi_clk_en = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic         job_ready;
  logic         res_valid;
  logic         res_last;
  logic [63:0]  res_data;
  logic         s_axi_awready;
  logic         s_axi_wready;
  logic         s_axi_bvalid;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arready;
  logic         s_axi_rvalid;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic [3:0]   scan_out;

  mcg_top dut (
    .clk (clk), .rst_n (rst_n), .axi_clk_en (axi_clk_en), .axi_rst_n (axi_rst_n),
    .job_valid (1'b0), .job_ready (job_ready), .job_last (1'b0), .job_data (128'd0),
    .res_valid (res_valid), .res_ready (1'b1), .res_last (res_last), .res_data (res_data),
    .s_axi_awvalid (1'b0), .s_axi_awready (s_axi_awready), .s_axi_awaddr (12'd0),
    .s_axi_wvalid (1'b0), .s_axi_wready (s_axi_wready), .s_axi_wdata (32'd0), .s_axi_wstrb (4'd0),
    .s_axi_bvalid (s_axi_bvalid), .s_axi_bready (1'b1), .s_axi_bresp (s_axi_bresp),
    .s_axi_arvalid (1'b0), .s_axi_arready (s_axi_arready), .s_axi_araddr (12'd0),
    .s_axi_rvalid (s_axi_rvalid), .s_axi_rready (1'b1), .s_axi_rdata (s_axi_rdata), .s_axi_rresp (s_axi_rresp),
    .scan_en (1'b0), .scan_in (4'd0), .scan_out (scan_out)
  );

  always #0.625 clk = ~clk;

  always @(posedge clk) begin
    axi_clk_en <= ~axi_clk_en;
  end

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // bank writes
  logic [7:0]  bank_write;
  logic [7:0]  bank_address [8];
  logic [63:0] bank_data [8];

  for (genvar bank = 0; bank < 8; bank++) begin : g_watch
    assign bank_write[bank] = dut.g_bank[bank].u_bank.u_sram.wr_en;
    assign bank_address[bank] = dut.g_bank[bank].u_bank.u_sram.wr_addr;
    assign bank_data[bank] = dut.g_bank[bank].u_bank.u_sram.wr_data;
  end

  // lane update outputs, forced by the probe
  logic [3:0] lane_ready;

  assign lane_ready[0] = dut.u_lane0.upd_ready;
  assign lane_ready[1] = dut.u_lane1.upd_ready;
  assign lane_ready[2] = dut.u_lane2.upd_ready;
  assign lane_ready[3] = dut.u_lane3.upd_ready;

  task automatic drive_lane(input int lane, input logic valid, input logic [63:0] data,
                            input logic [7:0] position, input logic [2:0] greek);
    case (lane)
      0: begin
        force dut.u_lane0.upd_valid = valid;
        force dut.u_lane0.upd_data = data;
        force dut.u_lane0.upd_pos = position;
        force dut.u_lane0.upd_greek = greek;
      end
      1: begin
        force dut.u_lane1.upd_valid = valid;
        force dut.u_lane1.upd_data = data;
        force dut.u_lane1.upd_pos = position;
        force dut.u_lane1.upd_greek = greek;
      end
      2: begin
        force dut.u_lane2.upd_valid = valid;
        force dut.u_lane2.upd_data = data;
        force dut.u_lane2.upd_pos = position;
        force dut.u_lane2.upd_greek = greek;
      end
      default: begin
        force dut.u_lane3.upd_valid = valid;
        force dut.u_lane3.upd_data = data;
        force dut.u_lane3.upd_pos = position;
        force dut.u_lane3.upd_greek = greek;
      end
    endcase
  endtask

  initial begin
    int launch;
    int accepted;
    logic [63:0] value;
    logic [7:0] position;

    for (int lane = 0; lane < 4; lane++) begin
      drive_lane(lane, 1'b0, 64'd0, 8'd0, 3'd0);
    end

    repeat (6) @(posedge clk);
    rst_n <= 1'b1;
    axi_rst_n <= 1'b1;

    // wait for the bank clear
    while (job_ready !== 1'b1) begin
      @(posedge clk);
      if (cycle > 2000) begin
        $display("PROBE FAIL job_ready never rose");
        $finish;
      end
    end
    repeat (4) @(posedge clk);

    for (int lane = 0; lane < 4; lane++) begin
      for (int greek = 0; greek < 8; greek++) begin
        position = 8'(lane * 8 + greek + 1);
        value = {32'h5A5A0000 | 32'(lane), 32'(greek + 1)};

        // The lane's output register launches at the edge before the word is seen.
        @(negedge clk);
        drive_lane(lane, 1'b1, value, position, 3'(greek));
        launch = cycle;
        accepted = 0;
        while (!accepted) begin
          @(posedge clk);
          if (lane_ready[lane] === 1'b1) begin
            accepted = 1;
          end
        end
        #0.1;
        drive_lane(lane, 1'b0, 64'd0, 8'd0, 3'd0);

        while (!(bank_write[greek] === 1'b1 && bank_address[greek] == position)) begin
          @(posedge clk);
          #0.1;
          if (cycle - launch > 100) begin
            $display("PROBE FAIL lane=%0d bank=%0d no write", lane, greek);
            $finish;
          end
        end
        if (bank_data[greek] !== value) begin
          $display("PROBE FAIL lane=%0d bank=%0d wrote %h, expected %h", lane, greek, bank_data[greek], value);
        end

        // wr_en seen in this cycle, so the SRAM writes at the next edge
        $display("PROBE update lane=%0d bank=%0d cycles=%0d", lane, greek, cycle + 1 - launch);
        repeat (4) @(posedge clk);
      end
    end
    $display("PROBE done");
    $finish;
  end

endmodule
