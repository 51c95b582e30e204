module flat_part (clk, a, y);
  input clk;
  input a;
  output y;
  wire held;
  wire inverted;
  DFFHQNx1_ASAP7_75t_L r_a (.CLK(clk), .D(a), .QN(held));
  INVx1_ASAP7_75t_L u_inv (.A(held), .Y(inverted));
  DFFHQNx1_ASAP7_75t_L r_b (.CLK(clk), .D(inverted), .QN(y));
endmodule
