# Timing at the pins of every partition instance, flat, at one corner and mode

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set top $::env(FLAT_TOP)
# a derivative's top is its own output folder, of the same module
set module [expr {[info exists ::env(FLAT_MODULE)] ? $::env(FLAT_MODULE) : $top}]
set signoff_dir $::env(SIGNOFF_OUT)
set report_dir $::env(BUDGET_REPORT)
file mkdir $report_dir

# instance and level of each partition, as u_lane0:mcg_lane
set partitions {}
foreach pair $::env(FLAT_INSTANCES) {
  lassign [split $pair :] instance level
  dict set partitions $instance $level
}
if {![dict size $partitions]} {
  error "no partition instance is named"
}

proc need_file {path} {
  if {![file readable $path]} {
    error "$path is missing"
  }
  return $path
}

# libraries and views, as in flat timing
set with_database [llength [info commands read_lef]]
if {$with_database} {
  foreach lef $::env(FLAT_LEFS) {
    read_lef [need_file $lef]
  }
}
foreach lib $::env(FLAT_LIBS) {
  read_liberty [need_file $lib]
}

# Netlist and parasitics of each level: the sign-off's by default, or with
# BUDGET_LAYOUTS given as LEVEL:NETLIST:SPEF, one SPEF for every corner (the
# flow's own extraction, which is what a layout stage can read before sign-off).
set layouts {}
if {[info exists ::env(BUDGET_LAYOUTS)] && $::env(BUDGET_LAYOUTS) ne ""} {
  foreach entry $::env(BUDGET_LAYOUTS) {
    lassign [split $entry :] level netlist spef
    if {$spef eq ""} {
      error "BUDGET_LAYOUTS entry $entry is not LEVEL:NETLIST:SPEF"
    }
    dict set layouts $level [list $netlist $spef]
  }
  puts "BUDGET layouts from BUDGET_LAYOUTS: $::env(BUDGET_LAYOUTS)"
} else {
  foreach level [concat $top [dict values $partitions]] {
    dict set layouts $level [list $signoff_dir/$level/layout/final.v $signoff_dir/$level/parasitics/$corner.spef]
  }
}
foreach level [concat $top [dict values $partitions]] {
  if {![dict exists $layouts $level]} {
    error "no netlist and parasitics are given for $level"
  }
}

# Sides of each pin to time: setup and hold, or hold alone where only hold is asked.
set sides [expr {[info exists ::env(BUDGET_SIDES)] ? $::env(BUDGET_SIDES) : "max min"}]
if {![llength $sides] || [llength [lsearch -all -not -inline -regexp $sides {^(max|min)$}]]} {
  error "BUDGET_SIDES must list max, min or both, not '$sides'"
}

# netlists, the top's first
read_verilog [need_file [lindex [dict get $layouts $top] 0]]
foreach level [lsort -unique [dict values $partitions]] {
  read_verilog [need_file [lindex [dict get $layouts $level] 0]]
}
if {$with_database} {
  link_design -hier $module
} else {
  link_design $module
}

# parasitics of every level
read_spef [need_file [lindex [dict get $layouts $top] 1]]
dict for {instance level} $partitions {
  read_spef -path $instance [need_file [lindex [dict get $layouts $level] 1]]
}

# The top's constraints with the built tree, and the partitions' SRAM derate
# that the top's SDC cannot name.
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

# Clock uncertainty as read. The partitions' own constraints charge it to the
# partition at every port, so the report needs it to split an output path.
write_sdc $report_dir/session.sdc
set uncertainty {}
set sdc [open $report_dir/session.sdc]
foreach line [split [read $sdc] "\n"] {
  if {[regexp {^set_clock_uncertainty -(setup|hold) (\S+) (.*)$} $line -> side value clocks]} {
    regsub -all {get_clocks|[][{}]} $clocks "" names
    foreach clock [get_clocks $names] {
      dict set uncertainty [get_name $clock] $side $value
    }
  }
}
close $sdc

# Drivers without parasitics. A crossing net without them would put the
# budget in the wrong place, so any such net fails the session below.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  error "report_parasitic_annotation gave no count:\n[string range $annotation 0 2000]"
}
set bare {}
foreach line [split $annotation "\n"] {
  if {$line eq "" || [string match "  *" $line] || [string match "Found *" [string trim $line]]} {
    continue
  }
  dict set bare [string trim $line] 1
}

# Budget reference of each instance: the mean clock arrival of its registers,
# midway between early and late, which is where the partition's own port
# budgets count from. The clock with the most registers is the instance's.
set arrivals {}
foreach clock [all_clocks] {
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set head [lindex [split [get_full_name $pin] /] 0]
    if {![dict exists $partitions $head] || [get_property [$pin instance] is_macro]} {
      continue
    }
    set at [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    dict lappend arrivals $head [get_name $clock] $at
  }
}
set reference {}
dict for {instance level} $partitions {
  if {![dict exists $arrivals $instance]} {
    error "no register of $instance has a clock"
  }
  set best {}
  foreach {clock at} [dict get $arrivals $instance] {
    dict lappend best $clock $at
  }
  set chosen ""
  dict for {clock times} $best {
    if {$chosen eq "" || [llength $times] > [llength [dict get $best $chosen]]} {
      set chosen $clock
    }
  }
  set times [dict get $best $chosen]
  if {![dict exists $uncertainty $chosen setup] || ![dict exists $uncertainty $chosen hold]} {
    error "clock $chosen of $instance has no uncertainty in the SDC as read"
  }
  dict set reference $instance clock $chosen
  dict set reference $instance period [get_property [get_clocks $chosen] period]
  dict set reference $instance registers [llength $times]
  dict set reference $instance mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Leaf pins on the net at a partition pin, split into those inside and outside
# the instance. A top-level port counts as outside.
proc crossing {pin instance} {
  set inside {}
  set outside {}
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {![$other is_leaf] && ![$other is_top_level_port]} {
      continue
    }
    if {[string match $instance/* [get_full_name $other]]} {
      lappend inside $other
    } else {
      lappend outside $other
    }
  }
  $iterator finish
  return [list $inside $outside]
}

# The worst path through a partition pin, split where it crosses the edge. The
# timer has no point at a hierarchical pin, so the split is taken at the leaf
# pin on the partition's side of the crossing net (an input's first cell, an
# output's last), and that net's wire counts outside. Returns the slack, the
# arrival there from the reference, the rest of the path and its ends.
proc worst_through {pin instance side ref period} {
  set path_end [find_timing_paths -through $pin -path_delay $side]
  if {![llength $path_end]} {
    return {}
  }
  set points [get_property $path_end points]
  set inside [lmap point $points { string match $instance/* [get_full_name [get_property $point pin]] }]
  set boundary ""
  if {[get_property $pin direction] eq "input"} {
    for {set index 1} {$index < [llength $points]} {incr index} {
      if {[lindex $inside $index] && ![lindex $inside $index-1]} {
        set boundary [lindex $points $index]
        break
      }
    }
  } else {
    for {set index 1} {$index < [llength $points]} {incr index} {
      if {![lindex $inside $index] && [lindex $inside $index-1]} {
        set boundary [lindex $points $index-1]
        break
      }
    }
  }
  if {$boundary eq ""} {
    error "the worst $side path through [get_full_name $pin] does not cross the edge of $instance"
  }
  set slack [get_property $path_end slack]
  set at_pin [expr {[get_property $boundary arrival] - $ref}]
  if {$side eq "max"} {
    set rest [expr {$period - $slack - $at_pin}]
  } else {
    set rest [expr {$slack - $at_pin}]
  }
  return [list $slack $at_pin $rest [get_full_name [get_property $boundary pin]] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

# Every pin of every instance, with the worst setup and hold path through it
set records {}
set faults {}
set worst {}
dict for {instance level} $partitions {
  set ref [dict get $reference $instance mean]
  set period [dict get $reference $instance period]
  set counts [dict create timed 0 constant 0 clock 0 unloaded 0 untimed 0]
  foreach name [lsort -dictionary [lmap pin [get_pins $instance/*] { get_full_name $pin }]] {
    set pin [get_pins $name]
    set port [string range $name [string length $instance/] end]
    set direction [get_property $pin direction]
    lassign [crossing $pin $instance] inside outside
    set near {}
    set far {}
    set driver ""
    foreach other $inside {
      if {[$other is_driver]} {
        set driver [get_full_name $other]
      }
      if {$direction eq "input" ? [$other is_load] : [$other is_driver]} {
        lappend near $other
      }
    }
    foreach other $outside {
      if {[$other is_driver]} {
        set driver [get_full_name $other]
      }
      if {$direction eq "input" ? [$other is_driver] : [$other is_load]} {
        lappend far $other
      }
    }

    set state timed
    if {![llength $near]} {
      set state untimed
    } elseif {1 in [lmap other $near { sta::is_clock $other }]} {
      set state clock
    } elseif {[sta::pin_sim_logic_value [lindex $near 0]] in {0 1}} {
      set state constant
    } elseif {![llength $far]} {
      set state unloaded
    }
    if {$state eq "timed" && [dict exists $bare $driver]} {
      lappend faults "the net at $name has no parasitics"
    }

    set checks {}
    if {$state eq "timed"} {
      foreach side $sides {
        set found [worst_through $pin $instance $side $ref $period]
        if {![llength $found]} {
          continue
        }
        lassign $found slack at_pin rest boundary startpoint endpoint
        dict set checks $side [format {{"slack_ns": %.4f, "pin_ns": %.4f, "rest_ns": %.4f, "boundary": "%s", "startpoint": "%s", "endpoint": "%s"}} \
          $slack $at_pin $rest $boundary $startpoint $endpoint]
        if {![dict exists $worst $instance $side] || $slack < [lindex [dict get $worst $instance $side] 0]} {
          dict set worst $instance $side [list $slack $pin]
        }
      }
      if {![dict size $checks]} {
        set state untimed
      }
    }
    dict incr counts $state
    set fields [list [format {"port": "%s", "direction": "%s", "state": "%s"} $port $direction $state]]
    dict for {side text} $checks {
      lappend fields "\"$side\": $text"
    }
    dict lappend records $instance "{[join $fields {, }]}"
  }
  dict set reference $instance counts $counts
  puts [format "BUDGET %s %s %s %s reference %.4f registers %d %s" $mode $corner $instance \
    [dict get $reference $instance clock] $ref [dict get $reference $instance registers] $counts]
}

# worst setup and hold path through the pins of each instance, in full
set paths $report_dir/paths.rpt
close [open $paths w]
dict for {instance worst_sides} $worst {
  dict for {side entry} $worst_sides {
    report_checks -path_delay $side -through [lindex $entry 1] -format full_clock_expanded -fields {slew cap fanout} -digits 4 >> $paths
  }
}

# figures of every pin
set figures [open $report_dir/budgets.json w]
puts $figures "{"
puts $figures "  \"top\": \"$top\", \"mode\": \"$mode\", \"corner\": \"$corner\", \"sides\": \[[join [lmap side $sides { format \"%s\" $side }] {, }]\],"
puts $figures "  \"faults\": \[[join [lmap fault $faults { format \"%s\" $fault }] {, }]\],"
puts $figures "  \"instances\": {"
set blocks {}
dict for {instance level} $partitions {
  set clock [dict get $reference $instance clock]
  set head [format {"level": "%s", "clock": "%s", "period_ns": %.4f, "uncertainty_setup_ns": %.4f, "uncertainty_hold_ns": %.4f, "reference_ns": %.4f, "registers": %d} \
    $level $clock [dict get $reference $instance period] [dict get $uncertainty $clock setup] \
    [dict get $uncertainty $clock hold] [dict get $reference $instance mean] [dict get $reference $instance registers]]
  lappend blocks "    \"$instance\": {$head, \"pins\": \[\n      [join [dict get $records $instance] ",\n      "]\n    \]}"
}
puts $figures [join $blocks ",\n"]
puts $figures "  }"
puts $figures "}"
close $figures

if {[llength $faults]} {
  error "port budgets: [join $faults {, }]"
}
