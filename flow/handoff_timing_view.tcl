# Hand-off timing view of a routed level at one corner, on the sign-off's parasitics
source flow/common.tcl

# One corner for each session, and constraints without set_driving_cell, as for the
# flow's own views. The wires are the sign-off's extraction of this corner, which sets
# a resistance on every cut layer that the flow's extraction leaves at zero.
read_libraries
read_db $results/10_final.odb
set ::clock_tree_built 1
read_sdc $results/views.sdc
unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
read_spef $::env(HANDOFF_SPEF)

write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(HANDOFF_LIB)
