// AXI clock gate, core reset retiming and the registered reset tree.
module mcg_clkrst (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       axi_clk_en,
  input  logic       axi_rst_n,
  input  logic       scan_en,
  output logic       axi_clk,
  output logic       axi_gap_clk,
  output logic       axi_side_rst_n,
  output logic       core_rst_seen_n,
  output logic       core_rst_gap_n,
  output logic [3:0] lane_rst_n,
  output logic       normgen_rst_n,
  output logic       front_rst_n,
  output logic       seq_rst_n,
  output logic       xbar_rst_n,
  output logic [7:0] bank_rst_n,
  output logic       regs_rst_n,
  output logic       normal_rst_n
);

  logic [1:0] retime;

  // The fabric owns the AXI phase, so the gate takes axi_clk_en as it is.
  // Opening it for the AXI reset would add AXI edges between the fabric's own.
  mcg_icg u_axi_gate (
    .clk         (clk),
    .enable      (axi_clk_en),
    .test_enable (scan_en),
    .gated_clk   (axi_clk)
  );

  // Core registers that the AXI side samples run on this clock, which rises
  // only at the core edges between two AXI edges. At an AXI edge they hold,
  // so no result depends on the order in which a simulator takes the two
  // gated clocks.
  mcg_icg u_gap_gate (
    .clk         (clk),
    .enable      (!axi_clk_en),
    .test_enable (scan_en),
    .gated_clk   (axi_gap_clk)
  );

  // AXI reset, registered once in its own domain
  always_ff @(posedge axi_clk) begin
    axi_side_rst_n <= axi_rst_n;
  end

  // core reset retiming
  always_ff @(posedge clk) begin
    retime <= {retime[0], rst_n};
  end

  // Ports that must close in the first cycle of a core reset take the first
  // retiming register directly instead of waiting for the tree.
  assign core_rst_seen_n = retime[0];

  // the first retiming register as the AXI side sees it
  always_ff @(posedge axi_gap_clk) begin
    core_rst_gap_n <= rst_n;
  end

  // reset tree, one register per destination
  always_ff @(posedge clk) begin
    lane_rst_n    <= {4{retime[1]}};
    normgen_rst_n <= retime[1];
    front_rst_n   <= retime[1];
    seq_rst_n     <= retime[1];
    xbar_rst_n    <= retime[1];
    bank_rst_n    <= {8{retime[1]}};
    regs_rst_n    <= retime[1];
    normal_rst_n  <= retime[1];
  end

endmodule
