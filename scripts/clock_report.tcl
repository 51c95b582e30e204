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

# Every net with a load has parasitics, or the SPEF is not of this database.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  error "report_parasitic_annotation gave no count:\n$annotation"
}
set bare 0
foreach line [lrange [split $annotation "\n"] 1 end] {
  set pin [get_pins -quiet [string trim $line]]
  if {![llength $pin]} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr bare
  }
}
if {$bare} {
  error "$bare loaded nets of $level have no parasitics"
}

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

# registers of each clock, clock gates left out, and the memories apart
set entries {}
set memories {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals {}
  set memory_arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} {
      continue
    }
    lappend arrivals [arrival $pin]
  }

  # The timer counts no memory among the registers, so its clock pin is the
  # input pin that the clock reaches.
  foreach macro $::env(CLOCK_MACROS) {
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $macro"] {
      foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {$clock in [get_property $pin clocks]} {
          lappend memory_arrivals [arrival $pin]
        }
      }
    }
  }
  if {[llength $memory_arrivals]} {
    set sorted [lsort -real $memory_arrivals]
    set mean [expr {[tcl::mathop::+ {*}$memory_arrivals] / [llength $memory_arrivals]}]
    lappend memories [format {"%s": {"macros": %d, "min_ns": %.4f, "mean_ns": %.4f, "max_ns": %.4f}} \
      $name [llength $sorted] [lindex $sorted 0] $mean [lindex $sorted end]]
    puts [format "MACROS %s %s %s macros %d min %.4f mean %.4f max %.4f" \
      $level $corner $name [llength $sorted] [lindex $sorted 0] $mean [lindex $sorted end]]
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
puts $out "}, \"macros\": {"
puts $out "  [join $memories ",\n  "]"
puts $out "}}"
close $out
