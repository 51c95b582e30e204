// Bad input for the reset check: res_valid comes from a flop without reset.
module mcg_top (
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

  logic pending;

  always_ff @(posedge clk) begin
    pending <= pending | job_valid;
  end

  assign res_valid = pending;
  assign job_ready = rst_n;
  assign res_last = 1'b0;
  assign res_data = '0;
  assign s_axi_awready = 1'b0;
  assign s_axi_wready = 1'b0;
  assign s_axi_bvalid = 1'b0;
  assign s_axi_bresp = 2'b00;
  assign s_axi_arready = 1'b0;
  assign s_axi_rvalid = 1'b0;
  assign s_axi_rdata = '0;
  assign s_axi_rresp = 2'b00;
  assign scan_out = '0;

endmodule
