// Step FMA of the second pipe against its mutant copy
module fma_miter #(
  parameter bit HOLD_A_ZERO = 1'b1,
  parameter int LATENCY = 4
) (
  input logic        clk,
  input logic [31:0] a,
  input logic [31:0] b,
  input logic [31:0] c
);

  logic [31:0] result_original;
  logic [31:0] result_mutant;
  logic [2:0]  cycles = 3'd0;

  mcg_fp32_fma u_original (
    .clk    (clk),
    .a      (a),
    .b      (b),
    .c      (c),
    .result (result_original)
  );

  mcg_fp32_fma_mutant u_mutant (
    .clk    (clk),
    .a      (a),
    .b      (b),
    .c      (c),
    .result (result_mutant)
  );

  // cycles since the start, up to the latency
  always_ff @(posedge clk) begin
    if (cycles < 3'(LATENCY)) begin
      cycles <= cycles + 3'd1;
    end
  end

  // Both copies start from states of their own, so the results can only
  // agree once every stage holds an input of the run.
  always_comb begin
    if (HOLD_A_ZERO) begin
      assume (a == 32'h0000_0000);
    end
    if (cycles >= 3'(LATENCY)) begin
      assert (result_original == result_mutant);
    end
  end

endmodule
