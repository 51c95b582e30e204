# Timing view of a routed partition at one corner, on its extracted wires
source flow/common.tcl

# One corner for each session, since with several loaded the fast view takes the slow
# clock-to-output. The constraints leave out set_driving_cell, whose clock driver would
# otherwise be counted into every arc of the view.
read_libraries
read_db $results/10_final.odb
set ::clock_tree_built 1
read_sdc $results/views.sdc
unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
read_spef $results/final.spef

write_timing_model -library_name $::env(DESIGN_NAME)_$corner $results/$::env(DESIGN_NAME)_$corner.lib
