module mcg_normgen (clk);
  input clk;
  wire spare;
endmodule
