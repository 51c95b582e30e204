// FP32 fused multiply-add, flush-to-zero, four pipeline stages.
//
// The product is formed with radix-4 Booth digits and reduced to carry-save
// form in the first stage, while the addend is shifted right into a 77-bit
// field whose bit 1 is the product's LSB and whose bit 0 collects the sticky
// bits. The second stage adds (or subtracts) the field exactly and takes its
// magnitude, the third normalizes by a leading-zero count, and the fourth
// rounds to nearest even and applies the overflow, flush and special cases.
module mcg_fp32_fma (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  output logic [31:0] result
);

  localparam int ROWS = 13;
  localparam int PW = 76;
  localparam int FW = 77;

  // Sign-extension constant of the Booth rows, -sum(2^(25+2j)) modulo 2^76.
  // Its bits 25 to 27 are folded into row 0 as {~s, s, s}.
  localparam logic [PW-1:0] BOOTH_CONSTANT = 76'hFFFFFFD555550000000;

  // operand fields
  logic [7:0]  exp_a;
  logic [7:0]  exp_b;
  logic [7:0]  exp_c;
  logic        a_zero;
  logic        b_zero;
  logic        c_zero;
  logic        a_inf;
  logic        b_inf;
  logic        c_inf;
  logic        a_nan;
  logic        b_nan;
  logic        c_nan;
  logic        product_sign;
  logic        subtract;

  assign exp_a = a[30:23];
  assign exp_b = b[30:23];
  assign exp_c = c[30:23];
  assign a_zero = exp_a == 8'd0;
  assign b_zero = exp_b == 8'd0;
  assign c_zero = exp_c == 8'd0;
  assign a_inf = exp_a == 8'hFF && a[22:0] == 23'd0;
  assign b_inf = exp_b == 8'hFF && b[22:0] == 23'd0;
  assign c_inf = exp_c == 8'hFF && c[22:0] == 23'd0;
  assign a_nan = exp_a == 8'hFF && a[22:0] != 23'd0;
  assign b_nan = exp_b == 8'hFF && b[22:0] != 23'd0;
  assign c_nan = exp_c == 8'hFF && c[22:0] != 23'd0;
  assign product_sign = a[31] ^ b[31];
  assign subtract = product_sign ^ c[31];

  // special results
  logic nan_case;
  logic inf_case;
  logic inf_sign;
  logic zero_product;
  logic zero_sign;

  assign nan_case = a_nan || b_nan || c_nan || (a_inf && b_zero) || (a_zero && b_inf) || ((a_inf || b_inf) && c_inf && subtract);
  assign inf_case = a_inf || b_inf || c_inf;
  assign inf_sign = (a_inf || b_inf) ? product_sign : c[31];
  assign zero_product = a_zero || b_zero;
  assign zero_sign = zero_product && c_zero && product_sign && c[31];

  // Booth digits of the multiplier
  logic [23:0]        mant_a;
  logic [26:0]        mult_ext;
  logic [ROWS-1:0]    digit_one;
  logic [ROWS-1:0]    digit_two;
  logic [ROWS-1:0]    digit_neg;
  logic [25:0]        booth_row [ROWS];
  logic [PW-1:0]      pp [ROWS];

  assign mant_a = {1'b1, a[22:0]};
  assign mult_ext = {3'b001, b[22:0], 1'b0};

  always_comb begin
    for (int j = 0; j < ROWS; j++) begin
      logic high;
      logic mid;
      logic low;
      logic [25:0] select;
      high = mult_ext[2*j+2];
      mid = mult_ext[2*j+1];
      low = mult_ext[2*j];
      digit_one[j] = mid ^ low;
      digit_two[j] = (high && !mid && !low) || (!high && mid && low);
      digit_neg[j] = high;
      select = ({26{digit_one[j]}} & {2'b00, mant_a}) | ({26{digit_two[j]}} & {1'b0, mant_a, 1'b0});
      booth_row[j] = select ^ {26{digit_neg[j]}};
    end
  end

  // partial products, each negative digit's +1 riding in the next row
  always_comb begin
    pp[0] = BOOTH_CONSTANT | PW'({~booth_row[0][25], booth_row[0][25], booth_row[0][25], booth_row[0][24:0]});
    for (int j = 1; j < ROWS; j++) begin
      pp[j] = (PW'({~booth_row[j][25], booth_row[j][24:0]}) << (2 * j)) | (PW'(digit_neg[j-1]) << (2 * j - 2));
    end
  end

  // carry-save tree, 13 rows to 2 in five levels
  logic [PW-1:0] level1 [9];
  logic [PW-1:0] level2 [6];
  logic [PW-1:0] level3 [4];
  logic [PW-1:0] level4 [3];
  logic [PW-1:0] tree_sum;
  logic [PW-1:0] tree_carry;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      level1[2*g] = pp[3*g] ^ pp[3*g+1] ^ pp[3*g+2];
      level1[2*g+1] = ((pp[3*g] & pp[3*g+1]) | (pp[3*g] & pp[3*g+2]) | (pp[3*g+1] & pp[3*g+2])) << 1;
    end
    level1[8] = pp[12];

    for (int g = 0; g < 3; g++) begin
      level2[2*g] = level1[3*g] ^ level1[3*g+1] ^ level1[3*g+2];
      level2[2*g+1] = ((level1[3*g] & level1[3*g+1]) | (level1[3*g] & level1[3*g+2]) | (level1[3*g+1] & level1[3*g+2])) << 1;
    end

    for (int g = 0; g < 2; g++) begin
      level3[2*g] = level2[3*g] ^ level2[3*g+1] ^ level2[3*g+2];
      level3[2*g+1] = ((level2[3*g] & level2[3*g+1]) | (level2[3*g] & level2[3*g+2]) | (level2[3*g+1] & level2[3*g+2])) << 1;
    end

    level4[0] = level3[0] ^ level3[1] ^ level3[2];
    level4[1] = ((level3[0] & level3[1]) | (level3[0] & level3[2]) | (level3[1] & level3[2])) << 1;
    level4[2] = level3[3];

    tree_sum = level4[0] ^ level4[1] ^ level4[2];
    tree_carry = ((level4[0] & level4[1]) | (level4[0] & level4[2]) | (level4[1] & level4[2])) << 1;
  end

  // addend alignment
  // The addend starts with its LSB at field bit 51 and moves right by
  // ea + eb - ec - 100. A shift at or below zero leaves the product more than
  // two bits under the addend, so the product is then kept as a sticky bit.
  // A zero product leaves the addend unshifted and drops the product, so the
  // sum passes c through exactly.
  logic signed [10:0] shift_raw;
  logic [6:0]         shift;
  logic               product_sticky;
  logic [98:0]        addend_shifted;
  logic [FW-1:0]      addend_field;

  assign shift_raw = 11'(exp_a) + 11'(exp_b) - 11'(exp_c) - 11'sd100;
  assign product_sticky = shift_raw <= 0 && !c_zero && !zero_product;

  always_comb begin
    if (shift_raw <= 0 || zero_product) begin
      shift = 7'd0;
    end else if (shift_raw >= 11'sd74) begin
      shift = 7'd74;
    end else begin
      shift = shift_raw[6:0];
    end
  end

  assign addend_shifted = {(c_zero ? 24'd0 : {1'b1, c[22:0]}), 75'd0} >> shift;
  assign addend_field = {2'b00, addend_shifted[98:25], |addend_shifted[24:0]};

  // exponent of field bit 76
  logic signed [11:0] exp_base;

  assign exp_base = (product_sticky || zero_product) ? 12'(exp_c) + 12'sd2 : 12'(exp_a) + 12'(exp_b) - 12'sd98;

  // stage 1 registers
  logic [PW-1:0]      s1_sum;
  logic [PW-1:0]      s1_carry;
  logic [FW-1:0]      s1_addend;
  logic               s1_product_sticky;
  logic               s1_zero_product;
  logic               s1_subtract;
  logic               s1_product_sign;
  logic               s1_c_sign;
  logic signed [11:0] s1_exp;
  logic               s1_nan;
  logic               s1_inf;
  logic               s1_inf_sign;
  logic               s1_zero_sign;

  always_ff @(posedge clk) begin
    s1_sum <= tree_sum;
    s1_carry <= tree_carry;
    s1_addend <= subtract ? ~addend_field : addend_field;
    s1_product_sticky <= product_sticky;
    s1_zero_product <= zero_product;
    s1_subtract <= subtract;
    s1_product_sign <= product_sign;
    s1_c_sign <= c[31];
    s1_exp <= exp_base;
    s1_nan <= nan_case;
    s1_inf <= inf_case;
    s1_inf_sign <= inf_sign;
    s1_zero_sign <= zero_sign;
  end

  // field sum
  // For a subtraction the addend arrives inverted, so the sum is
  // product - addend - 1. Its inverse is addend - product, and the same sum
  // plus one is product - addend, which gives the magnitude either way.
  logic [FW-1:0] product_s;
  logic [FW-1:0] product_c;
  logic [FW-1:0] field_s;
  logic [FW-1:0] field_c;
  logic [FW-1:0] sum_plain;
  logic [FW-1:0] sum_plus_one;
  logic [FW-1:0] magnitude;
  logic          sum_sign;

  always_comb begin
    if (s1_product_sticky) begin
      product_s = FW'(1);
      product_c = FW'(0);
    end else if (s1_zero_product) begin
      product_s = FW'(0);
      product_c = FW'(0);
    end else begin
      product_s = {s1_sum, 1'b0};
      product_c = {s1_carry, 1'b0};
    end
  end

  assign field_s = s1_addend ^ product_s ^ product_c;
  assign field_c = ((s1_addend & product_s) | (s1_addend & product_c) | (product_s & product_c)) << 1;
  assign sum_plain = field_s + field_c;
  assign sum_plus_one = field_s + field_c + FW'(1);

  always_comb begin
    if (!s1_subtract) begin
      magnitude = sum_plain;
      sum_sign = s1_c_sign;
    end else if (sum_plain[FW-1]) begin
      magnitude = ~sum_plain;
      sum_sign = s1_c_sign;
    end else begin
      magnitude = sum_plus_one;
      sum_sign = s1_product_sign;
    end
  end

  // stage 2 registers
  logic [FW-1:0]      s2_magnitude;
  logic               s2_sign;
  logic signed [11:0] s2_exp;
  logic               s2_nan;
  logic               s2_inf;
  logic               s2_inf_sign;
  logic               s2_zero_sign;

  always_ff @(posedge clk) begin
    s2_magnitude <= magnitude;
    s2_sign <= sum_sign;
    s2_exp <= s1_exp;
    s2_nan <= s1_nan;
    s2_inf <= s1_inf;
    s2_inf_sign <= s1_inf_sign;
    s2_zero_sign <= s1_zero_sign;
  end

  // leading and trailing zeros, normalization
  // Only the 24 kept bits and the guard bit are shifted. The sticky bit is
  // set when the lowest one lies under the guard bit, which is when the two
  // zero counts add up to less than 52.
  logic [6:0]    lead_zeros;
  logic [6:0]    trail_zeros;
  logic [FW-1:0] normalized;
  logic          sum_zero;
  logic          sum_sticky;

  always_comb begin
    lead_zeros = 7'd0;
    for (int k = 0; k < FW; k++) begin
      if (s2_magnitude[k]) begin
        lead_zeros = 7'(FW - 1 - k);
      end
    end
  end

  always_comb begin
    trail_zeros = 7'd0;
    for (int k = FW - 1; k >= 0; k--) begin
      if (s2_magnitude[k]) begin
        trail_zeros = 7'(k);
      end
    end
  end

  assign sum_zero = s2_magnitude == FW'(0);
  assign normalized = s2_magnitude << lead_zeros;
  assign sum_sticky = 8'(lead_zeros) + 8'(trail_zeros) < 8'd52;

  // stage 3 registers
  logic [23:0]        s3_normalized;
  logic               s3_sticky;
  logic               s3_zero;
  logic               s3_sign;
  logic signed [11:0] s3_exp;
  logic               s3_nan;
  logic               s3_inf;
  logic               s3_inf_sign;
  logic               s3_zero_sign;

  always_ff @(posedge clk) begin
    s3_normalized <= normalized[FW-2:FW-25];
    s3_sticky <= sum_sticky;
    s3_zero <= sum_zero;
    s3_sign <= s2_sign;
    s3_exp <= s2_exp - 12'(lead_zeros);
    s3_nan <= s2_nan;
    s3_inf <= s2_inf;
    s3_inf_sign <= s2_inf_sign;
    s3_zero_sign <= s2_zero_sign;
  end

  // rounding, nearest even
  logic [22:0]        fraction;
  logic               guard;
  logic               sticky;
  logic               round_up;
  logic [23:0]        fraction_up;
  logic [22:0]        fraction_rounded;
  logic               carry_out;
  logic signed [11:0] exp_plus_one;
  logic signed [11:0] exp_rounded;
  logic [31:0]        rounded_word;

  assign fraction = s3_normalized[23:1];
  assign guard = s3_normalized[0];
  assign sticky = s3_sticky;
  assign round_up = guard && (sticky || fraction[0]);
  assign fraction_up = {1'b0, fraction} + 24'd1;
  assign fraction_rounded = round_up ? fraction_up[22:0] : fraction;
  assign carry_out = round_up && fraction_up[23];
  assign exp_plus_one = s3_exp + 12'sd1;
  assign exp_rounded = carry_out ? exp_plus_one : s3_exp;

  always_comb begin
    if (s3_nan) begin
      rounded_word = 32'h7FC00000;
    end else if (s3_inf) begin
      rounded_word = {s3_inf_sign, 8'hFF, 23'd0};
    end else if (s3_zero) begin
      rounded_word = {s3_zero_sign, 31'd0};
    end else if (exp_rounded >= 12'sd255) begin
      rounded_word = {s3_sign, 8'hFF, 23'd0};
    end else if (exp_rounded <= 12'sd0) begin
      rounded_word = {s3_sign, 31'd0};
    end else begin
      rounded_word = {s3_sign, exp_rounded[7:0], fraction_rounded};
    end
  end

  always_ff @(posedge clk) begin
    result <= rounded_word;
  end

endmodule
