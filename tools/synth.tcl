# Synthesis of one level at the slow corner, driven by tools/tools.mk
set design $::env(DESIGN_NAME)
set out $::env(RESULTS_DIR)

set_thread_count $::env(THREADS)

# libraries, macros last because the first file sets the units
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIB_FILES) {
  read_liberty $lib
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
source $::env(SET_RC_TCL)

# DFFHQx4 has no scan twin and the x1p/xp cells crowd the pins, so neither is used.
# Scan flops come in later by the scan swap, never from synthesis.
set_dont_use $::env(DONT_USE_CELLS)
set_tie_cells -high [list $::env(TIE_HI_CELL) H] -low [list $::env(TIE_LO_CELL) L] -per_port

# Registers stay as written and store the true value, so the equivalence check and
# the sign-off register checks pair them by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# leakage weight of the SLVT twins, raised if their share passes the cap
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

set rtl_options [list -top $design]
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $box
}
# a derivative's defines, such as MCG_FMA_PIPES=2
if {[info exists ::env(RTL_DEFINES)]} {
  foreach define $::env(RTL_DEFINES) {
    lappend rtl_options -define $define
  }
}
read_rtl {*}$rtl_options {*}$::env(RTL_FILES)
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC_FILE)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/1_synth.stages
report_results
report_cell_usage -flat
write_netlist $out/1_synth.v
