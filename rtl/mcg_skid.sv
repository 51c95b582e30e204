// Two-entry skid buffer: registered ready, full throughput, no word dropped.
module mcg_skid #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             take;
  logic             give;

  assign take = in_valid && in_ready;
  assign give = out_valid && out_ready;

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (!out_valid || give) begin
      out_valid <= spare_valid || take;
    end
  end

  always_ff @(posedge clk) begin
    if (!out_valid || give) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
  end

  // spare entry, filled when the output is stalled
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
    end else if (!out_valid || give) begin
      spare_valid <= 1'b0;
    end else if (take) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (take && out_valid && !give) begin
      spare_data <= in_data;
    end
  end

  assign in_ready = !spare_valid;

endmodule
