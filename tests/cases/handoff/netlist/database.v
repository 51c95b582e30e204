module part (clk,
    ready,
    data_in,
    data_out);
 input clk;
 output ready;
 input [1:0] data_in;
 output [1:0] data_out;

 wire _000_;
 wire _001_;
 wire [1:0] word;
 wire net1;

 BUFx4_ASAP7_75t_L data_in_0__port_buffer1 (.A(data_in[0]),
    .Y(_000_));
 BUFx4_ASAP7_75t_L data_in_1__port_buffer2 (.A(data_in[1]),
    .Y(_001_));
 DFFHQNx1_ASAP7_75t_L \word[0]$_DFF_P_  (.CLK(clk),
    .D(_000_),
    .QN(word[0]));
 DFFHQNx1_ASAP7_75t_L \word[1]$_DFF_P_  (.CLK(clk),
    .D(_001_),
    .QN(word[1]));
 NAND2xp5_ASAP7_75t_L _002_ (.A(word[0]),
    .B(word[1]),
    .Y(net1));
 BUFx4_ASAP7_75t_L ready_port_buffer3 (.A(net1),
    .Y(ready));
 TIELOx1_ASAP7_75t_L tie_lo4 (.L(data_out[1]));
 FILLER_ASAP7_75t_L FILLER_0_0 ();
 TAPCELL_ASAP7_75t_L TAP_0 ();
 assign data_out[0] = word[0];
endmodule
