// Signed integer with 21 fraction bits to FP32, round to nearest even, latency 2.
module mcg_ng_q21 #(
  parameter int WIDTH = 33
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] in_value,
  output logic [31:0]      out_float
);

  localparam int SHIFT_BITS = $clog2(WIDTH);

  // magnitude and normalization
  logic                  sign;
  logic [WIDTH-1:0]      magnitude;
  logic [SHIFT_BITS-1:0] leading;
  logic [WIDTH-1:0]      normalized;

  assign sign = in_value[WIDTH-1];
  assign magnitude = sign ? -in_value : in_value;

  always_comb begin
    leading = SHIFT_BITS'(WIDTH - 1);
    for (int b = 0; b < WIDTH; b++) begin
      if (magnitude[b]) begin
        leading = SHIFT_BITS'(WIDTH - 1 - b);
      end
    end
  end

  assign normalized = magnitude << leading;

  logic                  sign_1;
  logic                  zero_1;
  logic [SHIFT_BITS-1:0] leading_1;
  logic [WIDTH-1:0]      normalized_1;

  always_ff @(posedge clk) begin
    sign_1 <= sign;
    zero_1 <= magnitude == '0;
    leading_1 <= leading;
    normalized_1 <= normalized;
  end

  // rounding and packing
  logic        guard;
  logic        sticky;
  logic [24:0] significand;
  logic [7:0]  exponent;

  assign guard = normalized_1[WIDTH-25];
  assign sticky = normalized_1[WIDTH-26:0] != '0;
  assign significand = {1'b0, normalized_1[WIDTH-1:WIDTH-24]} + 25'(guard && (sticky || normalized_1[WIDTH-24]));

  // The leading bit stands at position WIDTH - 1 - leading, and the value is scaled by 2^-21.
  assign exponent = 8'(127 + WIDTH - 1 - 21) - 8'(leading_1) + 8'(significand[24]);

  always_ff @(posedge clk) begin
    if (zero_1) begin
      out_float <= 32'd0;
    end else begin
      out_float <= {sign_1, exponent, significand[22:0]};
    end
  end

endmodule
