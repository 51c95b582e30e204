# Normal generator partition, functional mode (times in ps, loads in fF)
source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable is held low in functional operation. The flow frees it again so that
# the shift paths through SI get hold repair with the rest.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their arcs take 10% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Every port is registered on both sides. The partition keeps 40% of the period
# and the top the other 60%, so 750 ps lies outside at each port.
set outside [at_mean_arrival clk]
set inputs [lsearch -inline -all -not -exact [all_inputs] [get_ports clk]]
set_input_delay {*}$outside -max 750 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 750 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
