// Correlated-normal converter against the model's q21 over the whole range of z.
`timescale 1ns / 1ps

module tb_ng_q21;

  `include "counts.svh"

  localparam int LATENCY = 2;

  logic clk = 1'b0;

  always #0.625 clk = ~clk;

  logic [32:0] value = '0;
  logic [31:0] result;

  mcg_ng_q21 #(
    .WIDTH (33)
  ) dut (
    .clk       (clk),
    .in_value  (value),
    .out_float (result)
  );

  logic [64:0] cases [Q21_COUNT];
  string       directory;

  initial begin
    int errors;

    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "no +vectors=DIR");
    end
    $readmemh({directory, "/q21.hex"}, cases);
    if ($isunknown(cases[Q21_COUNT - 1])) begin
      $fatal(1, "vectors incomplete");
    end
    errors = 0;

    // one value per cycle, each result checked LATENCY cycles later
    for (int index = 0; index < Q21_COUNT + LATENCY; index++) begin
      @(negedge clk);
      if (index >= LATENCY && result !== cases[index - LATENCY][31:0]) begin
        errors++;
        if (errors <= 10) begin
          $display("ERROR z %09h: got %08h, model %08h", cases[index - LATENCY][64:32], result,
                   cases[index - LATENCY][31:0]);
        end
      end
      if (index < Q21_COUNT) begin
        value = cases[index][64:32];
      end
    end

    if (errors != 0) begin
      $fatal(1, "q21: %0d of %0d wrong", errors, Q21_COUNT);
    end
    $display("q21: PASS, %0d values", Q21_COUNT);
    $finish;
  end

endmodule
