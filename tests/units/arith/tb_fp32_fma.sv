// Unit bench for mcg_fp32_fma: every result compared with the model's word.
module tb_fp32_fma;

  localparam int LATENCY = 4;

  logic        clk = 1'b0;
  logic [31:0] a = '0;
  logic [31:0] b = '0;
  logic [31:0] c = '0;
  logic [31:0] result;

  logic [31:0] in_a [$];
  logic [31:0] in_b [$];
  logic [31:0] in_c [$];
  logic [31:0] expected [$];

  mcg_fp32_fma dut (
    .clk(clk),
    .a(a),
    .b(b),
    .c(c),
    .result(result)
  );

  always #1 clk = ~clk;

  initial begin
    string       path;
    int          fd;
    int          fields;
    int          errors;
    logic [31:0] word_a;
    logic [31:0] word_b;
    logic [31:0] word_c;
    logic [31:0] word_r;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE given");
    end
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while (!$feof(fd)) begin
      fields = $fscanf(fd, "%h %h %h %h\n", word_a, word_b, word_c, word_r);
      if (fields != 4) begin
        break;
      end
      in_a.push_back(word_a);
      in_b.push_back(word_b);
      in_c.push_back(word_c);
      expected.push_back(word_r);
    end
    $fclose(fd);
    if (expected.size() == 0) begin
      $fatal(1, "no vectors in %s", path);
    end

    errors = 0;
    for (int t = 0; t < expected.size() + LATENCY; t++) begin
      @(negedge clk);
      if (t >= LATENCY && result !== expected[t-LATENCY]) begin
        errors++;
        if (errors <= 10) begin
          $display("MISMATCH fma(%h, %h, %h) = %h, expected %h", in_a[t-LATENCY], in_b[t-LATENCY], in_c[t-LATENCY], result, expected[t-LATENCY]);
        end
      end
      if (t < expected.size()) begin
        a = in_a[t];
        b = in_b[t];
        c = in_c[t];
      end
    end

    $display("RESULT mcg_fp32_fma vectors %0d errors %0d", expected.size(), errors);
    if (errors != 0) begin
      $fatal(1, "mcg_fp32_fma failed");
    end
    $finish;
  end

endmodule
