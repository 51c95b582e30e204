# Global route, repair on routed estimates, detailed route and fill
source flow/common.tcl
source flow/scenes.tcl

read_scenes
read_db $results/8_cts.odb
set ::clock_tree_built 1
read_constraints
source $::env(SET_RC_TCL)

# layers and capacity
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)

# Without -allow_congestion the router stops on overflow, and so does the stage.
global_route -congestion_report_file $results/9_route.congestion.rpt -verbose
estimate_parasitics -global_routing
puts "after global route:"
report_scenes

# repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $results/9_route.congestion.rpt
estimate_parasitics -global_routing
puts "after repair on global routes:"
report_scenes

# ASAP7's technology LEF has no antenna rules, so this count is always zero.
set antennas [check_antennas]
puts "antenna violations on global routes: $antennas"
write_db $results/9_global_route.odb

detailed_route -output_drc $results/9_route.drc.rpt -verbose 1
set antennas [check_antennas -report_file $results/9_route.antenna.rpt]
puts "antenna violations after detailed route: $antennas"

# filler in every gap of every row
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $results/9_route.odb
