// Four-state reset check: from an unknown start, no control output of the top
// may be unknown once both resets have been applied for their minimum length.
`timescale 1ns/1ps
module mcg_reset_xcheck;

  localparam int CORE_RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 700;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         axi_clk_en = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic         job_valid = 1'b0;
  logic         job_ready;
  logic         job_last = 1'b0;
  logic [127:0] job_data = '0;
  logic         res_valid;
  logic         res_ready = 1'b1;
  logic         res_last;
  logic [63:0]  res_data;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b1;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b1;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;

  mcg_top dut (.*);

  always #0.625 clk = ~clk;

  // fabric AXI phase: high in every other core cycle
  always @(posedge clk) begin
    axi_clk_en <= ~axi_clk_en;
  end

  int failures = 0;

  task automatic expect_known(input string name, input logic [1:0] value, input int cycle);
    if ($isunknown(value)) begin
      failures++;
      if (failures <= 20) begin
        $display("XCHECK FAIL %s is %b in cycle %0d after reset", name, value, cycle);
      end
    end
  endtask

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    axi_rst_n <= 1'b1;

    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      expect_known("job_ready", {1'b0, job_ready}, cycle);
      expect_known("res_valid", {1'b0, res_valid}, cycle);
      expect_known("res_last", {1'b0, res_last}, cycle);
      expect_known("s_axi_awready", {1'b0, s_axi_awready}, cycle);
      expect_known("s_axi_wready", {1'b0, s_axi_wready}, cycle);
      expect_known("s_axi_bvalid", {1'b0, s_axi_bvalid}, cycle);
      expect_known("s_axi_bresp", s_axi_bresp, cycle);
      expect_known("s_axi_arready", {1'b0, s_axi_arready}, cycle);
      expect_known("s_axi_rvalid", {1'b0, s_axi_rvalid}, cycle);
      expect_known("s_axi_rresp", s_axi_rresp, cycle);
      expect_known("scan_out", {1'b0, |scan_out}, cycle);
    end

    if (failures == 0) begin
      $display("XCHECK PASS %0d cycles", CHECK_CYCLES);
    end else begin
      $display("XCHECK FAIL %0d unknown samples", failures);
    end
    $finish;
  end

endmodule
