// FP32 to Q3.12, truncated toward zero and saturated, one cycle.
module mcg_fp32_zq (
  input  logic               clk,
  input  logic [31:0]        a,
  output logic signed [15:0] result
);

  logic [7:0]  exponent;
  logic        is_nan;
  logic        saturate;
  logic [14:0] magnitude;
  logic [23:0] shifted;
  logic [15:0] value;

  assign exponent = a[30:23];
  assign is_nan = exponent == 8'hFF && a[22:0] != 23'd0;

  // |a| * 2^12 reaches 2^15 from exponent 130 up
  assign saturate = exponent >= 8'd130;
  assign shifted = {1'b1, a[22:0]} >> (8'd138 - exponent);
  assign magnitude = shifted[14:0];

  always_comb begin
    if (is_nan) begin
      value = 16'd0;
    end else if (saturate) begin
      value = a[31] ? 16'h8000 : 16'h7FFF;
    end else if (a[31]) begin
      value = -{1'b0, magnitude};
    end else begin
      value = {1'b0, magnitude};
    end
  end

  always_ff @(posedge clk) begin
    result <= value;
  end

endmodule
