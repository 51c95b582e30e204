# Clock arrival at every register of one routed level, at one corner

set level $::env(CLOCK_LEVEL)
set corner $::env(CLOCK_CORNER)

proc need_file {path} {
  if {![file readable $path]} {
    error "$path is missing"
  }
  return $path
}

foreach lib $::env(CLOCK_LIBS) {
  read_liberty [need_file $lib]
}
read_db [need_file $::env(CLOCK_DB)]
read_spef [need_file $::env(CLOCK_SPEF)]
set ::clock_tree_built 1
read_sdc [need_file $::env(CLOCK_SDC)]
set_cmd_units -time ns

# The arrival of a pin is taken midway between its early and late arrival, so
# the derates of the SDC cancel out as they do in the sign-off's mean arrival.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "[get_full_name $pin] has no arrival"
  }
  return [expr {($early + $late) / 2.0}]
}

set out [open $::env(CLOCK_REPORT) w]
puts $out "{\"level\": \"$level\", \"corner\": \"$corner\", \"clocks\": {"

# registers of each clock, macros and clock gates left out
set entries {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} {
      continue
    }
    lappend arrivals [arrival $pin]
  }
  if {![llength $arrivals]} {
    continue
  }
  set sorted [lsort -real $arrivals]
  set least [lindex $sorted 0]
  set most [lindex $sorted end]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  lappend entries [format {"%s": {"registers": %d, "min_ns": %.4f, "mean_ns": %.4f, "max_ns": %.4f, "skew_ns": %.4f}} \
    $name [llength $arrivals] $least $mean $most [expr {$most - $least}]]
  puts [format "CLOCK %s %s %s registers %d min %.4f mean %.4f max %.4f skew %.4f" \
    $level $corner $name [llength $arrivals] $least $mean $most [expr {$most - $least}]]
}
if {![llength $entries]} {
  error "no register of $level has a clock"
}
puts $out "  [join $entries ",\n  "]"
puts $out "}, \"partitions\": {"

# clock pin of each partition instance
set entries {}
foreach instance $::env(CLOCK_INSTANCES) {
  set pin [get_pins $instance/clk]
  set at [arrival $pin]
  lappend entries [format {"%s": {"cell": "%s", "clk_ns": %.4f}} $instance [get_property [get_cells $instance] ref_name] $at]
  puts [format "PARTITION %s %s clk %.4f" $instance $corner $at]
}
puts $out "  [join $entries ",\n  "]"
puts $out "}}"
close $out
