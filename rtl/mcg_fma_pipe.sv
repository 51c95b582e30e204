// Two chained FMAs: result = fma(v, m, fma(a, z, b)), eight cycles.
module mcg_fma_pipe (
  input  logic        clk,
  input  logic [31:0] v,
  input  logic [31:0] m,
  input  logic [31:0] a,
  input  logic [31:0] z,
  input  logic [31:0] b,
  output logic [31:0] result
);

  localparam int FMA_LATENCY = 4;

  logic [31:0] step;
  logic [31:0] v_delay [FMA_LATENCY];
  logic [31:0] m_delay [FMA_LATENCY];

  mcg_fp32_fma u_step (
    .clk(clk),
    .a(a),
    .b(z),
    .c(b),
    .result(step)
  );

  // hold v and m until the step term is ready
  always_ff @(posedge clk) begin
    v_delay[0] <= v;
    m_delay[0] <= m;
    for (int i = 1; i < FMA_LATENCY; i++) begin
      v_delay[i] <= v_delay[i-1];
      m_delay[i] <= m_delay[i-1];
    end
  end

  mcg_fp32_fma u_update (
    .clk(clk),
    .a(v_delay[FMA_LATENCY-1]),
    .b(m_delay[FMA_LATENCY-1]),
    .c(step),
    .result(result)
  );

endmodule
