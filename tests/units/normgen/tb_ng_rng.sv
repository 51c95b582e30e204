// Threefry pipeline against the Random123 known answers, one call per cycle.
`timescale 1ns / 1ps

module tb_ng_rng;

  localparam int LATENCY = 13;
  localparam int CASES = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.625 clk = ~clk;

  logic             in_valid = 1'b0;
  logic [1:0]       in_lane = '0;
  logic [31:0]      in_c0 = '0;
  logic [31:0]      in_c1 = '0;
  logic [3:0][63:0] seed;
  logic             out_valid;
  logic [1:0]       out_lane;
  logic [2:0]       out_underlying;
  logic [31:0]      out_x0;
  logic [31:0]      out_x1;

  mcg_ng_rng dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (in_valid),
    .in_lane        (in_lane),
    .in_underlying  (3'd0),
    .in_c0          (in_c0),
    .in_c1          (in_c1),
    .in_key         (seed[in_lane]),
    .seed           (seed),
    .out_valid      (out_valid),
    .out_lane       (out_lane),
    .out_underlying (out_underlying),
    .out_x0         (out_x0),
    .out_x1         (out_x1)
  );

  // counter, key and output of each known answer, with the key as the seed {k1, k0} of lane i
  logic [63:0] counters [CASES];
  logic [63:0] answers [CASES];

  initial begin
    int errors;
    int seen;

    counters[0] = 64'h00000000_00000000;
    seed[0] = 64'h00000000_00000000;
    answers[0] = 64'h99BA4EFE_6B200159;
    counters[1] = 64'hFFFFFFFF_FFFFFFFF;
    seed[1] = 64'hFFFFFFFF_FFFFFFFF;
    answers[1] = 64'hBB002BE7_1CB996FC;
    counters[2] = 64'h85A308D3_243F6A88;
    seed[2] = 64'h03707344_13198A2E;
    answers[2] = 64'h483DF7A0_C4923A9C;
    seed[3] = '0;
    errors = 0;
    seen = 0;

    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);

    // back-to-back calls, the three cases repeated
    for (int cycle = 0; cycle < 3 * CASES + LATENCY + 2; cycle++) begin
      if (out_valid) begin
        if ({out_x1, out_x0} !== answers[out_lane]) begin
          $display("ERROR case %0d: got %08h %08h, expected %016h", out_lane, out_x0, out_x1, answers[out_lane]);
          errors++;
        end
        seen++;
      end
      @(negedge clk);
      in_valid = cycle < 3 * CASES;
      in_lane = 2'(cycle % CASES);
      in_c0 = counters[cycle % CASES][31:0];
      in_c1 = counters[cycle % CASES][63:32];
      @(posedge clk);
    end

    if (seen != 3 * CASES || errors != 0) begin
      $fatal(1, "rng: %0d of %0d calls, %0d errors", seen, 3 * CASES, errors);
    end
    $display("rng: PASS, %0d known answers", seen);
    $finish;
  end

endmodule
