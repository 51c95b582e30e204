# Flat timing case: a period that no path meets
create_clock -name clk -period 30 [get_ports clk]
set_input_delay -clock clk 10 [get_ports d]
set_output_delay -clock clk 10 [get_ports q]
