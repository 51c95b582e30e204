create_clock -name scan_clk -period 10.0 [get_ports clk]
