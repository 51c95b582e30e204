// Unit bench for mcg_exp32: every result compared with the model's word.
module tb_exp32;

  localparam int LATENCY = 4;
  localparam int IN_BITS = 32;
  localparam int OUT_BITS = 32;

  logic                clk = 1'b0;
  logic [IN_BITS-1:0]  stimulus = '0;
  logic [OUT_BITS-1:0] observed;

  logic [IN_BITS-1:0]  inputs [$];
  logic [OUT_BITS-1:0] expected [$];

  mcg_exp32 dut (
    .clk(clk),
    .x(stimulus),
    .result(observed)
  );

  always #1 clk = ~clk;

  initial begin
    string               path;
    int                  fd;
    int                  fields;
    int                  errors;
    logic [IN_BITS-1:0]  word_in;
    logic [OUT_BITS-1:0] word_out;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE given");
    end
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while (!$feof(fd)) begin
      fields = $fscanf(fd, "%h %h\n", word_in, word_out);
      if (fields != 2) begin
        break;
      end
      inputs.push_back(word_in);
      expected.push_back(word_out);
    end
    $fclose(fd);
    if (expected.size() == 0) begin
      $fatal(1, "no vectors in %s", path);
    end

    errors = 0;
    for (int t = 0; t < expected.size() + LATENCY; t++) begin
      @(negedge clk);
      if (t >= LATENCY && observed !== expected[t-LATENCY]) begin
        errors++;
        if (errors <= 10) begin
          $display("MISMATCH mcg_exp32(%h) = %h, expected %h", inputs[t-LATENCY], observed, expected[t-LATENCY]);
        end
      end
      if (t < expected.size()) begin
        stimulus = inputs[t];
      end
    end

    $display("RESULT mcg_exp32 vectors %0d errors %0d", expected.size(), errors);
    if (errors != 0) begin
      $fatal(1, "mcg_exp32 failed");
    end
    $finish;
  end

endmodule
