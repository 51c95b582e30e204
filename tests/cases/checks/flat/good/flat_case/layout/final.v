module flat_case (clk, d, q);
  input clk;
  input d;
  output q;
  wire launch;
  wire back;
  DFFHQNx1_ASAP7_75t_L r_in (.CLK(clk), .D(d), .QN(launch));
  flat_part u_part (.clk(clk), .a(launch), .y(back));
  DFFHQNx1_ASAP7_75t_L r_out (.CLK(clk), .D(back), .QN(q));
endmodule
