// An AXI register that samples a held register and a free one (u_axi.ack on clk)
module mcg_top(clk, axi_clk_en, data_in, data_out);
  input clk;
  input axi_clk_en;
  input data_in;
  output data_out;
  wire axi_clk;
  wire gap_clk;
  wire phase_n;
  wire held_q;
  wire free_q;
  wire both;
  ICGx2_ASAP7_75t_L \u_clkrst.u_axi_gate.u_gate  (
    .GCLK(axi_clk),
    .CLK(clk),
    .ENA(axi_clk_en),
    .SE(1'h0)
  );
  INVx1_ASAP7_75t_L _1_ (
    .A(axi_clk_en),
    .Y(phase_n)
  );
  ICGx2_ASAP7_75t_L \u_clkrst.u_gap_gate.u_gate  (
    .GCLK(gap_clk),
    .CLK(clk),
    .ENA(phase_n),
    .SE(1'h0)
  );
  DFFHQNx1_ASAP7_75t_L \u_axi.core_up_gap$_DFF_P_  (
    .CLK(gap_clk),
    .D(data_in),
    .QN(held_q)
  );
  DFFHQNx1_ASAP7_75t_L \u_axi.ack$_DFF_P_  (
    .CLK(clk),
    .D(data_in),
    .QN(free_q)
  );
  AND2x2_ASAP7_75t_L _2_ (
    .A(held_q),
    .B(free_q),
    .Y(both)
  );
  DFFHQNx1_ASAP7_75t_L \u_axi.core_up_seen$_DFF_P_  (
    .CLK(axi_clk),
    .D(both),
    .QN(data_out)
  );
endmodule
