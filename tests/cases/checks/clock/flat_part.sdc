# Clock session case: the flat case's partition on its own, times in ps
create_clock -name clk -period 1250 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay -clock clk 100 [get_ports a]
set_output_delay -clock clk 100 [get_ports y]
