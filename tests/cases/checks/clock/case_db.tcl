# Database of the flat case's partition, for the clock session's self-test
foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog tests/cases/checks/flat/good/flat_part/layout/final.v
link_design flat_part
write_db $::env(CASE_DB)
