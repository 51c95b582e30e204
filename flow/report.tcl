# Placement figures: cells, utilisation, Vt share and setup slack at the slow corner
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set cells 0
set taps 0
set scan_flops 0
set clock_gates 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* $name]} {
    incr taps
  } else {
    incr cells
    if {[string match *_SL $name]} { incr slvt }
    if {[string match SDF* $name]} { incr scan_flops }
    if {[string match ICG* $name]} { incr clock_gates }
  }
  set cell_area [expr {$cell_area + $area}]
}
set utilisation [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

set wns [worst_slack -max]
set tns [total_negative_slack -max]
set summary [format "%s placed: %d cells (%d scan flops, %d clock gates, %.1f%% SLVT), %d taps, utilisation %.1f%%, core %.0f um2, WNS %.1f ps, TNS %.0f ps" \
  $::env(DESIGN_NAME) $cells $scan_flops $clock_gates [expr {100.0 * $slvt / $cells}] $taps $utilisation $core_area $wns $tns]
puts $summary
set handle [open $results/placed.summary w]
puts $handle $summary
close $handle

# the worst paths, one per endpoint group, in full
report_tns
report_worst_slack -max
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $results/placed.ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout input_pins} -digits 1 > $results/placed.paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $results/placed.hold.rpt

# register to register, which the scan enable's port budget does not reach
report_checks -path_delay max -from [all_registers] -group_path_count 20 -endpoint_path_count 1 -format end > $results/placed.internal.rpt
report_checks -path_delay max -from [all_registers] -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $results/placed.internal.rpt
