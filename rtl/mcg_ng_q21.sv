// Signed integer with 21 fraction bits to FP32, round to nearest even, latency 2.
module mcg_ng_q21 (
  input  logic        clk,
  input  logic [31:0] in_value,
  output logic [31:0] out_float
);

  // magnitude and normalization
  logic        sign;
  logic [31:0] magnitude;
  logic [4:0]  leading;
  logic [31:0] normalized;

  assign sign = in_value[31];
  assign magnitude = sign ? -in_value : in_value;

  always_comb begin
    leading = 5'd31;
    for (int b = 0; b < 32; b++) begin
      if (magnitude[b]) begin
        leading = 5'(31 - b);
      end
    end
  end

  assign normalized = magnitude << leading;

  logic        sign_1;
  logic        zero_1;
  logic [4:0]  leading_1;
  logic [31:0] normalized_1;

  always_ff @(posedge clk) begin
    sign_1 <= sign;
    zero_1 <= magnitude == 32'd0;
    leading_1 <= leading;
    normalized_1 <= normalized;
  end

  // rounding and packing
  logic        round_up;
  logic [24:0] significand;
  logic [7:0]  exponent;

  assign round_up = normalized_1[7] && (normalized_1[8] || normalized_1[6:0] != 7'd0);
  assign significand = {1'b0, normalized_1[31:8]} + 25'(round_up);

  // The value is magnitude * 2^-21, so the biased exponent of the leading bit at position
  // 31 - leading is 127 + 31 - leading - 21.
  assign exponent = 8'd137 - {3'd0, leading_1} + {7'd0, significand[24]};

  always_ff @(posedge clk) begin
    if (zero_1) begin
      out_float <= 32'd0;
    end else begin
      out_float <= {sign_1, exponent, significand[22:0]};
    end
  end

endmodule
