// One read or one write per cycle; read data follows one cycle after rd_en.
module mcg_sram_256x128 (
  input  logic           clk,
  input  logic           rd_en,
  input  logic [7:0]     rd_addr,
  input  logic           wr_en,
  input  logic [7:0]     wr_addr,
  input  logic [127:0]   wr_data,
  output logic [127:0]   rd_data
);

  logic [7:0] addr;

  assign addr = wr_en ? wr_addr : rd_addr;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (rd_en | wr_en),
    .we_in   (wr_en),
    .addr_in (addr),
    .wd_in   (wr_data),
    .rd_out  (rd_data)
  );

  // The callers schedule reads and writes into separate cycles. Unknown
  // requests before reset has reached the caller are not a collision.
  always @(posedge clk) begin
    assert (!(rd_en === 1'b1 && wr_en === 1'b1));
  end

endmodule
