# Abstract LEF of a placed partition, for placement at the top
source flow/common.tcl

read_libraries
read_db $results/6_scan_stitch.odb

# Every layer in use is blocked over the whole partition but for its pins, so the top
# routes over it only on M7.
write_abstract_lef -bloat_occupied_layers $results/$::env(DESIGN_NAME).lef
