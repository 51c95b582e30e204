# Timing-driven global placement with estimated wires
source flow/common.tcl

load_stage $results/4_scan_swap.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

global_placement -timing_driven -density $::env(PLACE_DENSITY)

# legal rows, so that every cell reaches its rails and taps
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
puts "after placement: WNS [format %.1f [worst_slack -max]] ps"
write_db $results/5_place.odb
