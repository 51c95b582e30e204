// Signed multiply in two register stages, split at bit 8 of b.
module mcg_lane_mul #(
  parameter int WIDTH_B = 16
) (
  input  logic                       clk,
  input  logic signed [15:0]         a,
  input  logic signed [WIDTH_B-1:0]  b,
  output logic signed [WIDTH_B+15:0] product
);

  logic signed [24:0]         low;
  logic signed [WIDTH_B+7:0]  high;

  always_ff @(posedge clk) begin
    low <= a * $signed({1'b0, b[7:0]});
    high <= a * $signed(b[WIDTH_B-1:8]);
    product <= ((WIDTH_B+16)'(high) <<< 8) + (WIDTH_B+16)'(low);
  end

endmodule
