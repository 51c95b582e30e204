// Product operand of one FMA pipe of the path-state loop
module path_operand
  import mcg_pkg::*;
#(
  parameter int PIPE = 1
) (
  input logic                          clk,
  input logic                          rst_n,
  input logic [$clog2(FRAME_CYCLES)-1:0] phase,
  input logic [4:0]                    token_valid,
  input logic [4:0][4:0]               token_pair,
  input logic [4:0][2:0]               token_under,
  input logic [4:0]                    token_first_step,
  input logic [4:0]                    token_first_under,
  input logic [63:0]                   token_normal,
  input logic [31:0]                   level_barrier,
  input logic [31:0]                   level_coupon,
  input logic [31:0]                   sqrt_dt,
  input logic [31:0]                   dt,
  input logic [31:0]                   m_price,
  input logic [31:0]                   m_spot,
  input logic [31:0]                   m_vol,
  input logic [31:0]                   m_rate,
  input logic [7:0][31:0]              x_start,
  input logic [7:0][31:0]              a_price,
  input logic [7:0][31:0]              b_price,
  input logic [7:0][31:0]              b_vol
);

  // The operand is read through a hierarchical name, so the outputs stay
  // unconnected.
  mcg_lane_path u_path (
    .clk               (clk),
    .rst_n             (rst_n),
    .phase             (phase),
    .token_valid       (token_valid),
    .token_pair        (token_pair),
    .token_under       (token_under),
    .token_first_step  (token_first_step),
    .token_first_under (token_first_under),
    .token_normal      (token_normal),
    .level_barrier     (level_barrier),
    .level_coupon      (level_coupon),
    .sqrt_dt           (sqrt_dt),
    .dt                (dt),
    .m_price           (m_price),
    .m_spot            (m_spot),
    .m_vol             (m_vol),
    .m_rate            (m_rate),
    .x_start           (x_start),
    .a_price           (a_price),
    .b_price           (b_price),
    .b_vol             (b_vol)
  );

  // every cycle after the first clock, from any start state and for any inputs
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (started) begin
      assert (u_path.op_a[PIPE] == 32'h0000_0000);
    end
  end

endmodule
