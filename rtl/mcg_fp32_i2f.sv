// Signed integer to FP32, round to nearest even, two cycles.
module mcg_fp32_i2f #(
  parameter int WIDTH = 48
) (
  input  logic                    clk,
  input  logic signed [WIDTH-1:0] value,
  output logic [31:0]             result
);

  localparam int COUNT_BITS = $clog2(WIDTH);

  // magnitude and leading zeros
  logic [WIDTH-1:0]      magnitude;
  logic [COUNT_BITS-1:0] lead_zeros;

  assign magnitude = value[WIDTH-1] ? -value : value;

  always_comb begin
    lead_zeros = '0;
    for (int k = 0; k < WIDTH; k++) begin
      if (magnitude[k]) begin
        lead_zeros = COUNT_BITS'(WIDTH - 1 - k);
      end
    end
  end

  // stage 1 registers
  logic [WIDTH-1:0]      s1_magnitude;
  logic [COUNT_BITS-1:0] s1_lead_zeros;
  logic                  s1_sign;
  logic                  s1_zero;

  always_ff @(posedge clk) begin
    s1_magnitude <= magnitude;
    s1_lead_zeros <= lead_zeros;
    s1_sign <= value[WIDTH-1];
    s1_zero <= value == '0;
  end

  // normalize and round
  logic [WIDTH-1:0] normalized;
  logic [22:0]      fraction;
  logic             guard;
  logic             sticky;
  logic             round_up;
  logic [23:0]      fraction_up;
  logic [7:0]       exponent;
  logic [31:0]      word;

  assign normalized = s1_magnitude << s1_lead_zeros;
  assign fraction = normalized[WIDTH-2 -: 23];
  assign guard = normalized[WIDTH-25];
  assign sticky = |normalized[WIDTH-26:0];
  assign round_up = guard && (sticky || fraction[0]);
  assign fraction_up = {1'b0, fraction} + 24'(round_up);
  assign exponent = 8'(127 + WIDTH - 1) - 8'(s1_lead_zeros) + 8'(fraction_up[23]);

  always_comb begin
    if (s1_zero) begin
      word = 32'd0;
    end else begin
      word = {s1_sign, exponent, fraction_up[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    result <= word;
  end

endmodule
