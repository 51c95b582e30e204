// Inverse CDF of one channel against the model, over every segment of the table.
`timescale 1ns / 1ps

module tb_ng_icdf;

  `include "counts.svh"

  localparam int LATENCY = 5;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.625 clk = ~clk;

  logic               in_valid = 1'b0;
  logic [31:0]        uniform = '0;
  logic               tbl_wr_en = 1'b0;
  logic [6:0]         tbl_wr_addr = '0;
  logic [63:0]        tbl_wr_data = '0;
  logic               out_valid;
  logic signed [24:0] out_normal;

  mcg_ng_icdf dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (in_valid),
    .in_uniform  (uniform),
    .tbl_wr_en   (tbl_wr_en),
    .tbl_wr_addr (tbl_wr_addr),
    .tbl_wr_data (tbl_wr_data),
    .out_valid   (out_valid),
    .out_normal  (out_normal)
  );

  logic [63:0] table_words [128];
  logic [59:0] cases [ICDF_COUNT];
  string       directory;
  string       table_file;

  initial begin
    int errors;
    int seen;

    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "no +vectors=DIR");
    end
    if (!$value$plusargs("table=%s", table_file)) begin
      $fatal(1, "no +table=FILE");
    end
    $readmemh(table_file, table_words);
    $readmemh({directory, "/icdf.hex"}, cases);
    if ($isunknown(table_words[127]) || $isunknown(cases[ICDF_COUNT - 1])) begin
      $fatal(1, "vectors incomplete");
    end
    errors = 0;
    seen = 0;

    repeat (2) @(negedge clk);
    rst_n = 1'b1;

    // table load
    for (int entry = 0; entry < 128; entry++) begin
      @(negedge clk);
      tbl_wr_en = 1'b1;
      tbl_wr_addr = 7'(entry);
      tbl_wr_data = table_words[entry];
    end
    @(negedge clk);
    tbl_wr_en = 1'b0;

    // one uniform per cycle
    for (int index = 0; index < ICDF_COUNT + LATENCY + 1; index++) begin
      if (out_valid) begin
        if (out_normal !== cases[seen][24:0]) begin
          errors++;
          if (errors <= 10) begin
            $display("ERROR uniform %08h: got %07h, model %07h", cases[seen][59:28], out_normal, cases[seen][24:0]);
          end
        end
        seen++;
      end
      in_valid = index < ICDF_COUNT;
      uniform = index < ICDF_COUNT ? cases[index][59:28] : '0;
      @(negedge clk);
    end

    if (seen != ICDF_COUNT || errors != 0) begin
      $fatal(1, "icdf: %0d of %0d normals, %0d wrong", seen, ICDF_COUNT, errors);
    end
    $display("icdf: PASS, %0d uniforms over all 120 segments of both signs", ICDF_COUNT);
    $finish;
  end

endmodule
