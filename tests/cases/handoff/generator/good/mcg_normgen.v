module mcg_normgen (clk);
  input clk;
endmodule
