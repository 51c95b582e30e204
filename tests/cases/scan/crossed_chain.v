// The last flop of chain 1 shifts from chain 0
module scan_case (clk,
    rst_n,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire c0_q0;
 wire c0_q1;
 wire c0_q2;
 wire c1_q0;
 wire c1_q1;
 wire c1_q2;
 wire c2_q0;
 wire c2_q1;
 wire c2_q2;
 wire c3_q0;
 wire c3_q1;
 wire c3_q2;
 wire c0_link;
 wire c1_link;

 SDFHx1_ASAP7_75t_L c0_f0 (.CLK(clk),
    .D(rst_n),
    .QN(c0_q0),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L c0_f1 (.CLK(clk),
    .D(rst_n),
    .QN(c0_q1),
    .SE(scan_en),
    .SI(c0_q0));
 SDFHx1_ASAP7_75t_L c0_f2 (.CLK(clk),
    .D(rst_n),
    .QN(c0_q2),
    .SE(scan_en),
    .SI(c0_link));
 SDFHx1_ASAP7_75t_L c1_f0 (.CLK(clk),
    .D(rst_n),
    .QN(c1_q0),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L c1_f1 (.CLK(clk),
    .D(rst_n),
    .QN(c1_q1),
    .SE(scan_en),
    .SI(c1_link));
 SDFHx1_ASAP7_75t_L c1_f2 (.CLK(clk),
    .D(rst_n),
    .QN(c1_q2),
    .SE(scan_en),
    .SI(c0_q0));
 SDFHx1_ASAP7_75t_L c2_f0 (.CLK(clk),
    .D(rst_n),
    .QN(c2_q0),
    .SE(scan_en),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_L c2_f1 (.CLK(clk),
    .D(rst_n),
    .QN(c2_q1),
    .SE(scan_en),
    .SI(c2_q0));
 SDFHx1_ASAP7_75t_L c2_f2 (.CLK(clk),
    .D(rst_n),
    .QN(c2_q2),
    .SE(scan_en),
    .SI(c2_q1));
 SDFHx1_ASAP7_75t_L c3_f0 (.CLK(clk),
    .D(rst_n),
    .QN(c3_q0),
    .SE(scan_en),
    .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_L c3_f1 (.CLK(clk),
    .D(rst_n),
    .QN(c3_q1),
    .SE(scan_en),
    .SI(c3_q0));
 SDFHx1_ASAP7_75t_L c3_f2 (.CLK(clk),
    .D(rst_n),
    .QN(c3_q2),
    .SE(scan_en),
    .SI(c3_q1));
 BUFx2_ASAP7_75t_L c0_buffer (.A(c0_q1),
    .Y(c0_link));
 INVx1_ASAP7_75t_L c1_inverter (.A(c1_q0),
    .Y(c1_link));
 assign scan_out[0] = c0_q2;
 assign scan_out[1] = c1_q2;
 assign scan_out[2] = c2_q2;
 assign scan_out[3] = c3_q2;
endmodule
