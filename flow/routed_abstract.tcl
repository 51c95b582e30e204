# Abstract LEF of a routed partition, for placement at the top
source flow/common.tcl

read_libraries
read_db $results/10_final.odb

# Every layer in use is blocked over the whole partition but for its pins, so the top
# routes over it only on M7.
write_abstract_lef -bloat_occupied_layers $results/$::env(DESIGN_NAME).lef
