# Top level, scan shift (times in ps, loads in fF)
source /opt/signoff/sdc.tcl

# scan clock on the core clock port
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Scan enable is held high while the chains shift. It also opens the AXI clock gate,
# so the AXI registers shift on scan_clk with the rest.
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The bank SRAMs have a typical view only, so their arcs take 10% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# every port, 4 ns of the 10 ns period outside
set outside [at_mean_arrival scan_clk]
set inputs [lsearch -inline -all -not -exact [all_inputs] [get_ports clk]]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
