// One read or one write per cycle; read data follows one cycle after rd_en.
module mcg_sram_64x256 (
  input  logic           clk,
  // caller's reset, for the collision check only
  input  logic           rst_n,
  input  logic           rd_en,
  input  logic [5:0]     rd_addr,
  input  logic           wr_en,
  input  logic [5:0]     wr_addr,
  input  logic [255:0]   wr_data,
  output logic [255:0]   rd_data
);

  logic [5:0] addr;

  assign addr = wr_en ? wr_addr : rd_addr;

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (rd_en | wr_en),
    .we_in   (wr_en),
    .addr_in (addr),
    .wd_in   (wr_data),
    .rd_out  (rd_data)
  );

`ifndef SYNTHESIS
  // The callers schedule reads and writes into separate cycles. The check
  // starts once the caller's rst_n has been sampled low, because requests
  // from a random or unknown start are not a collision.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset_seen) begin
      assert (!(rd_en === 1'b1 && wr_en === 1'b1));
    end
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end
`endif

endmodule
