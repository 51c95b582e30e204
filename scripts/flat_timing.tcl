# Flat timing of a level and the partitions inside it, at one corner and mode

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set top $::env(FLAT_TOP)
# a derivative's top is its own output folder, of the same module
set module [expr {[info exists ::env(FLAT_MODULE)] ? $::env(FLAT_MODULE) : $top}]
set signoff_dir $::env(SIGNOFF_OUT)
set report_dir $::env(FLAT_REPORT)
file mkdir $report_dir

# instance and level of each partition, as u_lane0:mcg_lane
set partitions {}
foreach pair $::env(FLAT_INSTANCES) {
  lassign [split $pair :] instance level
  dict set partitions $instance $level
}

proc need_file {path} {
  if {![file readable $path]} {
    error "$path is missing"
  }
  return $path
}

# Libraries and views. The timer on its own links from Liberty and keeps the
# hierarchy. OpenROAD needs the LEF, and -hier to keep the hierarchy that
# read_spef -path reads into.
set with_database [llength [info commands read_lef]]
if {$with_database} {
  foreach lef $::env(FLAT_LEFS) {
    read_lef [need_file $lef]
  }
}
foreach lib $::env(FLAT_LIBS) {
  read_liberty [need_file $lib]
}

# netlists, the top's first
read_verilog [need_file $signoff_dir/$top/layout/final.v]
foreach level [lsort -unique [dict values $partitions]] {
  read_verilog [need_file $signoff_dir/$level/layout/final.v]
}
if {$with_database} {
  link_design -hier $module
} else {
  link_design $module
}

# parasitics of every level
read_spef [need_file $signoff_dir/$top/parasitics/$corner.spef]
dict for {instance level} $partitions {
  read_spef -path $instance [need_file $signoff_dir/$level/parasitics/$corner.spef]
}

# The top's constraints with the built tree. The partitions' own SDCs derate their
# SRAMs by 10% for the typical-only view, which the top's SDC cannot name because
# those cells are hidden at the top, so the same derate is repeated here.
set ::clock_tree_built 1
read_sdc [need_file $::env(FLAT_SDC)]
foreach macro $::env(FLAT_TYPICAL_MACROS) {
  set cells [get_lib_cells -quiet */$macro]
  if {[llength $cells]} {
    set_timing_derate -early 0.90 -cell_delay $cells
    set_timing_derate -late 1.10 -cell_delay $cells
  }
}
set_cmd_units -time ns

# slack and totals
set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]
foreach value [list $setup_wns $hold_wns] {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "no path was timed (worst slack $value)"
  }
}

# Drivers without parasitics or with only part of them, by level. A driver
# whose net has no load is left out, because the router draws no wire for it
# (unused adder carries).
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated [dict create $top 0]
dict for {instance level} $partitions {
  dict set unannotated $instance 0
}
set sections 0
set listed 0
set counted 0
set examples {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $name -> count]} {
    incr sections
    incr listed $count
    continue
  }
  # a partly annotated driver lists its bare loads below it, further indented
  if {$name eq "" || [string match "  *" $line]} {
    continue
  }
  incr counted
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    error "unannotated driver $name is neither a pin nor a port"
  }
  if {![llength $net] || $net eq "NULL"} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {![llength $loads] && ![llength $outputs]} {
    continue
  }
  set owner $top
  set head [lindex [split $name /] 0]
  if {[dict exists $partitions $head] && [string first / $name] > 0} {
    set owner $head
  }
  dict incr unannotated $owner
  if {[llength $examples] < 20} {
    lappend examples $name
  }
}
if {$sections != 2 || $counted != $listed} {
  error "report_parasitic_annotation counted $listed drivers and listed $counted:\n[string range $annotation 0 2000]"
}

# endpoints without a check
with_output_to_variable unchecked { check_setup -verbose -unconstrained_endpoints -no_clock }
set unconstrained 0
foreach line [split $unchecked "\n"] {
  if {[string trim $line] ne "" && ![string match Warning:* $line]} {
    incr unconstrained
  }
}

# Clock arrival at the registers of each level through the whole tree, midway
# between early and late arrival
set arrivals {}
foreach clock [all_clocks] {
  set spread {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} {
      continue
    }
    set name [get_full_name $pin]
    set owner $top
    set head [lindex [split $name /] 0]
    if {[dict exists $partitions $head] && [llength [split $name /]] > 2} {
      set owner $head
    }
    set at [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    dict lappend spread $owner $at
  }
  dict for {owner times} $spread {
    set sorted [lsort -real $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend arrivals [format {"%s/%s": {"registers": %d, "min_ns": %.4f, "mean_ns": %.4f, "max_ns": %.4f}} \
      [get_name $clock] $owner [llength $times] [lindex $sorted 0] $mean [lindex $sorted end]]
  }
}

# worst paths
set paths $report_dir/paths.rpt
report_checks -path_delay max -group_path_count 10 -format end -digits 4 > $paths
report_checks -path_delay min -group_path_count 10 -format end -digits 4 >> $paths
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 4 >> $paths
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 4 >> $paths
dict for {instance level} $partitions {
  set boundary [get_pins $instance/*]
  set heading [open $paths a]
  puts $heading "\nPaths across the boundary of $instance"
  close $heading
  report_checks -path_delay max -through $boundary -format end -digits 4 >> $paths
  report_checks -path_delay min -through $boundary -format end -digits 4 >> $paths
}

# worst path of each class: register to register, port and macro
set registers [all_registers -edge_triggered]
set macros [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*"]
set classes [list register [list -from $registers -to $registers] \
  input [list -from [all_inputs]] output [list -to [all_outputs]]]
if {[llength $macros]} {
  lappend classes macro_out [list -from $macros] macro_in [list -to $macros]
}
foreach {class selection} $classes {
  foreach side {max min} {
    set found [find_timing_paths -path_delay $side {*}$selection -group_path_count 1 -sort_by_slack]
    if {![llength $found]} {
      puts "FLAT_CLASS $class $side none"
      continue
    }
    set path [lindex $found 0]
    puts "FLAT_CLASS $class $side [format %.4f [get_property $path slack]] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
  }
}

puts $unchecked
puts "unannotated drivers with loads: $examples"

# verdict and figures
set faults {}
if {$setup_wns < 0} {
  lappend faults "setup slack [format %.4f $setup_wns] ns"
}
if {$hold_wns < 0} {
  lappend faults "hold slack [format %.4f $hold_wns] ns"
}
dict for {owner count} $unannotated {
  if {$count > 0} {
    lappend faults "$count nets without parasitics in $owner"
  }
}
if {$unconstrained > 0} {
  lappend faults "$unconstrained unconstrained endpoints"
}
set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]

set figures [open $report_dir/flat.json w]
puts $figures "{"
puts $figures "  \"top\": \"$top\", \"mode\": \"$mode\", \"corner\": \"$corner\", \"verdict\": \"$verdict\","
puts $figures "  \"setup_slack_ns\": [format %.4f $setup_wns], \"hold_slack_ns\": [format %.4f $hold_wns],"
puts $figures "  \"setup_tns_ns\": [format %.4f $setup_tns], \"hold_tns_ns\": [format %.4f $hold_tns],"
puts $figures "  \"unconstrained_endpoints\": $unconstrained,"
set counts [lmap {owner count} $unannotated { format "\"%s\": %d" $owner $count }]
puts $figures "  \"unannotated\": {[join $counts {, }]},"
puts $figures "  \"arrivals\": {\n    [join $arrivals ",\n    "]\n  },"
puts $figures "  \"faults\": \[[join [lmap fault $faults { format \"%s\" $fault }] {, }]\]"
puts $figures "}"
close $figures

puts "FLAT $top $mode $corner setup [format %.4f $setup_wns] hold [format %.4f $hold_wns] tns [format %.4f $setup_tns] [format %.4f $hold_tns] unconstrained $unconstrained unannotated [dict values $unannotated] $verdict"
if {[llength $faults]} {
  error "flat timing fails: [join $faults {, }]"
}
