# Top level, functional mode (times in ps, loads in fF)
source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 1250 [get_ports clk]

# The AXI clock is clk gated by axi_clk_en at the clock gate in u_clkrst. The fabric
# raises axi_clk_en in every other core cycle, so the gate passes every second rising
# edge: a 2.5 ns clock that is high for one core half-period (edges 1, 2 and 5 of clk).
set axi_gate [get_cells -filter "ref_name =~ ICG*" u_clkrst.u_axi_gate.*]
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} \
  [get_pins -of_objects $axi_gate -filter "direction == output"]

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan enable is held low in functional operation. The flow frees it again so that
# the shift paths through SI get hold repair with the rest.
set_case_analysis 0 [get_ports scan_en]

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

# job descriptors, core reset and the AXI phase, west and south edges
set outside [at_mean_arrival clk]
set core_inputs [get_ports {job_valid job_last job_data[*] rst_n axi_clk_en}]
set_input_delay {*}$outside -max 550 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 550 [get_ports job_ready]
set_output_delay {*}$outside -min 0 [get_ports job_ready]

# results, west edge
set_input_delay {*}$outside -max 500 [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]
set result_outputs [get_ports {res_valid res_last res_data[*]}]
set_output_delay {*}$outside -max 500 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

# The scan ports carry no functional data. They take the core budget so that the scan
# enable tree and the chain ends are timed in this mode too.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 550 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 550 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]

# AXI4-Lite and its reset, south edge
set outside [at_mean_arrival axi_clk]
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready axi_rst_n}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$outside -max 1000 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 1000 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs
