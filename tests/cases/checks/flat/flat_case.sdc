# Flat timing case: two levels, times in ps
create_clock -name clk -period 1250 [get_ports clk]
set_input_delay -clock clk 100 [get_ports d]
set_output_delay -clock clk 100 [get_ports q]
