# Port timing of one routed level at one corner, measured as its Liberty view states it

set level $::env(VIEW_LEVEL)
set corner $::env(VIEW_CORNER)

proc need_file {path} {
  if {![file readable $path]} {
    error "$path is missing"
  }
  return $path
}

foreach lib $::env(VIEW_LIBS) {
  read_liberty [need_file $lib]
}
read_verilog [need_file $::env(VIEW_NETLIST)]
link_design $level
read_spef [need_file $::env(VIEW_SPEF)]

# The view's own constraints: the functional SDC without set_driving_cell, with
# scan_en free so that the shift arcs are in it too.
set ::clock_tree_built 1
read_sdc [need_file $::env(VIEW_SDC)]
unset_case_analysis [get_ports scan_en]

# Every loaded net has parasitics, or the SPEF is not of this netlist.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
  error "report_parasitic_annotation gave no count:\n[string range $annotation 0 2000]"
}
set bare 0
foreach line [lrange [split $annotation "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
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

# A path's delay counts from its input pin, so the SDC's delays outside do not
# enter the figures.
set inputs [lsearch -inline -all -not -exact [all_inputs] [get_ports clk]]

proc ps {seconds} {
  return [format %.3f [expr {$seconds * 1e12}]]
}

# data delay of a path, from its first point to its last
proc path_delay {end} {
  set points [get_property $end points]
  if {[llength $points] < 2} {
    error "path to [get_full_name [$end pin]] has no points"
  }
  set first [get_property [lindex $points 0] arrival]
  set last [get_property [lindex $points end] arrival]
  return [expr {($last - $first) * 1e-12}]
}

# Every output sees the one load of the SDC, at which the view's tables are read.
set loads [lsort -unique [lmap port [all_outputs] {format %.3f [expr {[sta::port_ext_pin_cap $port max] * 1e15}]}]]
if {[llength $loads] != 1} {
  error "the outputs of $level have loads of $loads fF, not one"
}

set out [open $::env(VIEW_REPORT) w]
puts $out "# level $level corner $corner load $loads"

# Setup and hold constraints at the input pins, in the view's terms. The view
# leaves the uncertainty to the level that places it and keeps this level's
# derates, so setup is the late data delay plus the setup time less the early
# clock latency at the register, and hold the late latency plus the hold time
# less the early data delay. The worst path of every group counts.
proc input_checks {out slew} {
  foreach port $::inputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach {side check} {max setup min hold} {
        set worst ""
        set at ""
        foreach end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
          if {[$end is_unconstrained]} {
            continue
          }
          set delay [path_delay $end]
          set latency [$end target_clk_delay]
          set margin [$end margin]
          if {$check eq "setup"} {
            set value [expr {$delay + $margin - $latency}]
          } else {
            set value [expr {$latency + $margin - $delay}]
          }
          if {$worst eq "" || $value > $worst} {
            set worst $value
            set at [get_full_name [$end pin]]
          }
        }
        if {$worst ne ""} {
          puts $out "$name\t$edge\t$check\t$slew\t[ps $worst]\t$at"
        }
      }
    }
  }
}

# Clock to output at each output pin, launched at the first clock edge. The
# view's arcs leave out this level's derates, since the placing level derates
# them as the arcs of a cell, so the arrivals are taken with the derates unset.
proc output_arcs {out slew} {
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach {side arc} {max late min early} {
        set worst ""
        set at ""
        foreach end [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
          if {[$end is_unconstrained]} {
            continue
          }
          set value [$end data_arrival_time]
          if {$value >= [get_property [$end target_clk] period] * 1e-12} {
            error "path to $name is launched after the first clock edge"
          }
          if {$worst eq "" || ($side eq "max" && $value > $worst) || ($side eq "min" && $value < $worst)} {
            set worst $value
            set at [get_full_name [get_property [lindex [get_property $end points] 0] pin]]
          }
        }
        if {$worst ne ""} {
          puts $out "$name\t$edge\t$arc\t$slew\t[ps $worst]\t$at"
        }
      }
    }
  }
}

# Clock tree from the clock pin to the registers and macros, earliest and latest,
# without derates as for the output arcs
proc clock_tree {out slew} {
  set early {}
  set late {}
  foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    lappend early [get_property $pin arrival_min_rise]
    lappend late [get_property $pin arrival_max_rise]
  }
  if {![llength $early]} {
    error "no register is clocked by clk"
  }
  puts $out "clk\trise\ttree_min\t$slew\t[format %.3f [tcl::mathfunc::min {*}$early]]\t"
  puts $out "clk\trise\ttree_max\t$slew\t[format %.3f [tcl::mathfunc::max {*}$late]]\t"
}

# Each slew is given at every input, the clock port's included, so that the
# tables are read at one of their own index points. After a new input slew the
# timer keeps a generated clock's latency from the first search (the top's
# axi_clk arrived 11.5 ps early at 40 ps), so every arrival is found afresh.
proc set_slew {slew} {
  set_input_transition $slew [all_inputs]
  sta::arrivals_invalid
}

set_cmd_units -time ps
set slews $::env(VIEW_SLEWS)
foreach slew $slews {
  set_slew $slew
  input_checks $out $slew
}
unset_timing_derate
# A level that places partitions reaches their registers only through their
# own views' tree arcs, which this session does not add, so its tree is left
# out and said to be.
if {[llength $::env(VIEW_BLOCKS)]} {
  puts $out "# clock tree not measured: registers inside $::env(VIEW_BLOCKS)"
}
foreach slew $slews {
  set_slew $slew
  output_arcs $out $slew
  if {![llength $::env(VIEW_BLOCKS)]} {
    clock_tree $out $slew
  }
}
close $out
puts "VIEW $level $corner measured"
