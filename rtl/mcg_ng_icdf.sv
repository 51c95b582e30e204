// Segmented quadratic inverse CDF of one channel, from a 32-bit uniform to a normal with 21
// fraction bits. The tail distance is normalized to find its segment (two bits per octave)
// and a 16-bit offset, the segment's coefficients are read from the table, and the quadratic
// is evaluated in fixed point. Latency is five cycles. Table writes come from the controller
// and never meet a read, because the table is loaded only while the generator is empty.
module mcg_ng_icdf (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic [31:0]        in_uniform,
  input  logic               tbl_wr_en,
  input  logic [6:0]         tbl_wr_addr,
  input  logic [63:0]        tbl_wr_data,
  output logic               out_valid,
  output logic signed [24:0] out_normal
);

  // segment and offset
  logic        positive;
  logic [30:0] distance;
  logic [4:0]  msb;
  logic [30:0] aligned;
  logic [6:0]  segment;
  logic [15:0] offset;

  assign positive = in_uniform[31];
  assign distance = positive ? ~in_uniform[30:0] : in_uniform[30:0];

  always_comb begin
    msb = 5'd0;
    for (int b = 1; b < 31; b++) begin
      if (distance[b]) begin
        msb = 5'(b);
      end
    end
  end

  assign aligned = distance << (5'd30 - msb);

  always_comb begin
    if (distance < 31'd4) begin
      segment = {5'd0, distance[1:0]};
      offset = 16'd0;
    end else begin
      segment = {msb - 5'd1, aligned[29:28]};
      offset = aligned[27:12];
    end
  end

  logic        valid_1;
  logic        positive_1;
  logic [6:0]  segment_1;
  logic [15:0] offset_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    positive_1 <= positive;
    segment_1 <= segment;
    offset_1 <= offset;
  end

  // table read and offset square
  logic [31:0] square;
  logic [63:0] entry;

  assign square = offset_1 * offset_1;

  mcg_sram_128x64 u_table (
    .clk     (clk),
    .rst_n   (rst_n),
    .rd_en   (valid_1),
    .rd_addr (segment_1),
    .wr_en   (tbl_wr_en),
    .wr_addr (tbl_wr_addr),
    .wr_data (tbl_wr_data),
    .rd_data (entry)
  );

  logic        valid_2;
  logic        positive_2;
  logic [15:0] offset_2;
  logic [15:0] square_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    positive_2 <= positive_1;
    offset_2 <= offset_1;
    square_2 <= square[31:16];
  end

  // The macro's read data goes straight into a register to keep its output delay off the
  // multipliers.
  logic        valid_3;
  logic        positive_3;
  logic [15:0] offset_3;
  logic [15:0] square_3;
  logic [63:0] entry_3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    positive_3 <= positive_2;
    offset_3 <= offset_2;
    square_3 <= square_2;
    entry_3 <= entry;
  end

  // linear and quadratic terms
  logic signed [21:0] c1;
  logic signed [17:0] c2;
  logic signed [38:0] linear;
  logic signed [34:0] quadratic;

  assign c1 = entry_3[45:24];
  assign c2 = entry_3[63:46];
  assign linear = c1 * $signed({1'b0, offset_3});
  assign quadratic = c2 * $signed({1'b0, square_3});

  logic               valid_4;
  logic               positive_4;
  logic [23:0]        c0_4;
  logic signed [22:0] linear_4;
  logic signed [18:0] quadratic_4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_4 <= 1'b0;
    end else begin
      valid_4 <= valid_3;
    end
  end

  always_ff @(posedge clk) begin
    positive_4 <= positive_3;
    c0_4 <= entry_3[23:0];
    linear_4 <= linear[38:16];
    quadratic_4 <= quadratic[34:16];
  end

  // sum, clamp and sign
  logic signed [25:0] total;
  logic [23:0]        magnitude;

  assign total = $signed({2'b00, c0_4}) + linear_4 + quadratic_4;

  always_comb begin
    if (total < 0) begin
      magnitude = 24'd0;
    end else if (total[24]) begin
      magnitude = 24'hFFFFFF;
    end else begin
      magnitude = total[23:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_4;
    end
  end

  always_ff @(posedge clk) begin
    out_normal <= positive_4 ? $signed({1'b0, magnitude}) : -$signed({1'b0, magnitude});
  end

endmodule
