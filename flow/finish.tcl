# Final DEF, netlist and parasitics of the routed level
source flow/common.tcl
source flow/scenes.tcl

read_scenes
read_db $results/9_route.odb
set ::clock_tree_built 1
read_constraints
source $::env(SET_RC_TCL)

# Extraction drops the router's patches, so the layout is written first.
write_db $results/10_final.odb
write_def $results/final.def
write_verilog $results/final.v

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/final.spef
read_spef $results/final.spef

# timing, skew and limits on extracted wires
foreach corner_name $corners {
  report_clock_skew -corner $corner_name -digits 1
  puts "insertion at $corner_name: [format %.1f [mean_clock_arrival clk $corner_name]] ps"
}
report_scenes
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $results/final.paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $results/final.hold.rpt
