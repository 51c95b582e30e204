# Flat timing case: an output without a delay, left unconstrained
create_clock -name clk -period 1250 [get_ports clk]
set_input_delay -clock clk 100 [get_ports d]
