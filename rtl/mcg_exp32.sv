// FP32 exponential for negative arguments, in fixed point, four stages.
//
// The first stage turns x into Q20 and multiplies it by log2(e), giving an
// integer part k and a fraction f. The second looks up T = 2^(i/64) for the
// top six bits of f and scales the rest by ln(2) into rl. The last two form
// T * (2^20 + rl + rl^2 / 2^21) and pack it under the exponent 127 + k.
module mcg_exp32 (
  input  logic        clk,
  input  logic [31:0] x,
  output logic [31:0] result
);

  localparam logic [20:0] LOG2E_Q20 = 21'd1512775;
  localparam logic [19:0] LN2_Q20 = 20'd726817;

  // fixed-point argument
  // Values down to -80 need 27 bits of magnitude (80 * 2^20), one more than
  // a 27-bit signed word holds below -64.
  logic [7:0]  exponent;
  logic [23:0] mantissa;
  logic        underflow;
  logic [26:0] magnitude;
  logic [48:0] scaled;

  assign exponent = x[30:23];
  assign mantissa = {1'b1, x[22:0]};
  assign underflow = x[31] && (exponent >= 8'd134 || (exponent == 8'd133 && mantissa >= 24'hA00000));

  always_comb begin
    if (exponent >= 8'd130) begin
      magnitude = 27'(mantissa) << (exponent - 8'd130);
    end else begin
      magnitude = 27'(mantissa >> (8'd130 - exponent));
    end
  end

  // t * 2^20 = -(|xf| * log2(e)), negative or zero
  assign scaled = -(49'(magnitude) * 49'(LOG2E_Q20));

  // stage 1 registers
  logic [28:0] s1_t;
  logic        s1_underflow;

  always_ff @(posedge clk) begin
    s1_t <= scaled[48:20];
    s1_underflow <= underflow;
  end

  // table and reduced fraction
  logic signed [8:0] k;
  logic [5:0]        index;
  logic [13:0]       reduced;
  logic [33:0]       reduced_scaled;
  logic [23:0]       table_value;

  assign k = s1_t[28:20];
  assign index = s1_t[19:14];
  assign reduced = s1_t[13:0];
  assign reduced_scaled = 34'(reduced) * 34'(LN2_Q20);

  // round(2^(i/64) * 2^23)
  always_comb begin
    case (index)
      6'd0: table_value = 24'h800000;
      6'd1: table_value = 24'h8164D2;
      6'd2: table_value = 24'h82CD87;
      6'd3: table_value = 24'h843A29;
      6'd4: table_value = 24'h85AAC3;
      6'd5: table_value = 24'h871F62;
      6'd6: table_value = 24'h88980F;
      6'd7: table_value = 24'h8A14D5;
      6'd8: table_value = 24'h8B95C2;
      6'd9: table_value = 24'h8D1ADF;
      6'd10: table_value = 24'h8EA43A;
      6'd11: table_value = 24'h9031DC;
      6'd12: table_value = 24'h91C3D3;
      6'd13: table_value = 24'h935A2B;
      6'd14: table_value = 24'h94F4F0;
      6'd15: table_value = 24'h96942D;
      6'd16: table_value = 24'h9837F0;
      6'd17: table_value = 24'h99E046;
      6'd18: table_value = 24'h9B8D3A;
      6'd19: table_value = 24'h9D3EDA;
      6'd20: table_value = 24'h9EF532;
      6'd21: table_value = 24'hA0B051;
      6'd22: table_value = 24'hA27043;
      6'd23: table_value = 24'hA43516;
      6'd24: table_value = 24'hA5FED7;
      6'd25: table_value = 24'hA7CD94;
      6'd26: table_value = 24'hA9A15B;
      6'd27: table_value = 24'hAB7A3A;
      6'd28: table_value = 24'hAD583F;
      6'd29: table_value = 24'hAF3B79;
      6'd30: table_value = 24'hB123F6;
      6'd31: table_value = 24'hB311C4;
      6'd32: table_value = 24'hB504F3;
      6'd33: table_value = 24'hB6FD92;
      6'd34: table_value = 24'hB8FBAF;
      6'd35: table_value = 24'hBAFF5B;
      6'd36: table_value = 24'hBD08A4;
      6'd37: table_value = 24'hBF179A;
      6'd38: table_value = 24'hC12C4D;
      6'd39: table_value = 24'hC346CD;
      6'd40: table_value = 24'hC5672A;
      6'd41: table_value = 24'hC78D75;
      6'd42: table_value = 24'hC9B9BE;
      6'd43: table_value = 24'hCBEC15;
      6'd44: table_value = 24'hCE248C;
      6'd45: table_value = 24'hD06334;
      6'd46: table_value = 24'hD2A81E;
      6'd47: table_value = 24'hD4F35B;
      6'd48: table_value = 24'hD744FD;
      6'd49: table_value = 24'hD99D16;
      6'd50: table_value = 24'hDBFBB8;
      6'd51: table_value = 24'hDE60F5;
      6'd52: table_value = 24'hE0CCDF;
      6'd53: table_value = 24'hE33F89;
      6'd54: table_value = 24'hE5B907;
      6'd55: table_value = 24'hE8396A;
      6'd56: table_value = 24'hEAC0C7;
      6'd57: table_value = 24'hED4F30;
      6'd58: table_value = 24'hEFE4BA;
      6'd59: table_value = 24'hF28177;
      6'd60: table_value = 24'hF5257D;
      6'd61: table_value = 24'hF7D0DF;
      6'd62: table_value = 24'hFA83B3;
      6'd63: table_value = 24'hFD3E0C;
    endcase
  end

  // stage 2 registers
  logic signed [8:0] s2_k;
  logic [23:0]       s2_table;
  logic [13:0]       s2_rl;
  logic              s2_underflow;

  always_ff @(posedge clk) begin
    s2_k <= k;
    s2_table <= table_value;
    s2_rl <= reduced_scaled[33:20];
    s2_underflow <= s1_underflow;
  end

  // square and first product
  logic [27:0] rl_square;
  logic [37:0] table_rl;

  assign rl_square = 28'(s2_rl) * 28'(s2_rl);
  assign table_rl = 38'(s2_table) * 38'(s2_rl);

  // stage 3 registers
  logic signed [8:0] s3_k;
  logic [23:0]       s3_table;
  logic [37:0]       s3_table_rl;
  logic [6:0]        s3_square;
  logic              s3_underflow;

  always_ff @(posedge clk) begin
    s3_k <= s2_k;
    s3_table <= s2_table;
    s3_table_rl <= table_rl;
    s3_square <= rl_square[27:21];
    s3_underflow <= s2_underflow;
  end

  // T * poly, where poly = 2^20 + rl + (rl^2 >> 21)
  logic [44:0]       product;
  logic [24:0]       mant_raw;
  logic [22:0]       fraction;
  logic signed [9:0] biased;
  logic [31:0]       word;

  assign product = {s3_table, 20'd0} + 45'(s3_table_rl) + 45'(s3_table) * 45'(s3_square);
  assign mant_raw = product[44:20];
  assign fraction = mant_raw[24] ? mant_raw[23:1] : mant_raw[22:0];
  assign biased = 10'sd127 + 10'(s3_k) + 10'(mant_raw[24]);

  always_comb begin
    if (s3_underflow || biased <= 10'sd0) begin
      word = 32'd0;
    end else begin
      word = {1'b0, biased[7:0], fraction};
    end
  end

  always_ff @(posedge clk) begin
    result <= word;
  end

endmodule
