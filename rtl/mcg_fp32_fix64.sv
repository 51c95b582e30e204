// FP32 to signed Q31.32, truncated toward zero and saturated, two cycles.
module mcg_fp32_fix64 (
  input  logic               clk,
  input  logic [31:0]        a,
  output logic signed [63:0] result
);

  logic [7:0]  exponent;
  logic        is_nan;
  logic        saturate;
  logic [62:0] magnitude;

  assign exponent = a[30:23];
  assign is_nan = exponent == 8'hFF && a[22:0] != 23'd0;

  // |a| * 2^32 reaches 2^63 from exponent 158 up
  assign saturate = exponent >= 8'd158;

  always_comb begin
    if (exponent >= 8'd118) begin
      magnitude = 63'({1'b1, a[22:0]}) << (exponent - 8'd118);
    end else begin
      magnitude = 63'({1'b1, a[22:0]} >> (8'd118 - exponent));
    end
  end

  // stage 1 registers
  logic        s1_nan;
  logic        s1_saturate;
  logic        s1_sign;
  logic [62:0] s1_magnitude;

  always_ff @(posedge clk) begin
    s1_nan <= is_nan;
    s1_saturate <= saturate;
    s1_sign <= a[31];
    s1_magnitude <= magnitude;
  end

  // sign and saturation
  logic [63:0] value;

  always_comb begin
    if (s1_nan) begin
      value = 64'd0;
    end else if (s1_saturate) begin
      value = s1_sign ? 64'h8000000000000000 : 64'h7FFFFFFFFFFFFFFF;
    end else if (s1_sign) begin
      value = -{1'b0, s1_magnitude};
    end else begin
      value = {1'b0, s1_magnitude};
    end
  end

  always_ff @(posedge clk) begin
    result <= value;
  end

endmodule
