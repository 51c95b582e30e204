// Normal word buffer, credit based: one credit returned per word taken.
module mcg_lane_nrmbuf #(
  parameter int NRM_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        nrm_valid,
  input  logic [63:0] nrm_data,
  output logic        nrm_credit,
  input  logic        pop,
  output logic        empty,
  output logic [63:0] head
);

  localparam int AW = $clog2(NRM_DEPTH);

  logic             in_valid;
  logic [63:0]      in_data;
  logic [63:0]      words [NRM_DEPTH];
  logic [AW-1:0]    write_ptr;
  logic [AW-1:0]    read_ptr;
  logic [AW:0]      count;

  // port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      nrm_credit <= 1'b0;
    end else begin
      in_valid <= nrm_valid;
      nrm_credit <= pop;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= nrm_data;
  end

  // storage, one clock gate per word
  for (genvar entry = 0; entry < NRM_DEPTH; entry++) begin : g_word
    logic        word_clk;
    logic [63:0] word_q;

    mcg_icg u_gate (
      .clk         (clk),
      .enable      (!rst_n || (in_valid && write_ptr == AW'(entry))),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= in_data;
    end

    assign words[entry] = word_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (in_valid) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= count + (AW+1)'(in_valid) - (AW+1)'(pop);
    end
  end

  assign empty = count == '0;
  assign head = words[read_ptr];

`ifndef SYNTHESIS
  // The generator never sends more words than it holds credits for. The
  // check waits until rst_n has been sampled low, because from a random start
  // the reset tree can hold rst_n high for its first cycles.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset_seen && rst_n === 1'b1) begin
      assert (!(in_valid && count == (AW+1)'(NRM_DEPTH) && !pop));
    end
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end
`endif

endmodule
