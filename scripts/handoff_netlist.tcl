# Netlist of a routed level, written afresh from its database

if {![file readable $::env(NETLIST_DB)]} {
  error "$::env(NETLIST_DB) is missing"
}
read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_OUT)
