# Routed lengths and register stages of the update routes and the normal bus of the top

foreach lef $::env(ROUTES_LEFS) {
  read_lef $lef
}
read_def $::env(ROUTES_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set max_registers 8
set max_cone_nets 4000

# The database keeps bus brackets in instance names escaped. We print and compare
# names without the escapes.
proc plain {name} {
  return [string map {\\ {}} $name]
}

# floorplan as built
proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc box_microns {box} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}]
}

puts "DIE [box_microns [$block getDieArea]]"
puts "CORE [box_microns [$block getCoreArea]]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts "BLOCK [plain [$inst getName]] [[$inst getMaster] getName] [$inst getOrient] [box_microns [$inst getBBox]]"
  }
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    puts "REGION [$region getName] [box_microns $box]"
  }
}
foreach obstruction [$block getObstructions] {
  puts "OBSTRUCTION [[[$obstruction getBBox] getTechLayer] getName] [box_microns [$obstruction getBBox]]"
}
foreach blockage [$block getBlockages] {
  puts "PLACEMENT_BLOCKAGE [box_microns [$blockage getBBox]]"
}

# netlist queries
proc find_instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "instance $name is not in the layout"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "pin [$inst getName]/$pin is not connected"
  }
  return $net
}

# Registers are the cells with a clock pin, partitions and SRAMs are blocks.
proc is_register {inst} {
  set master [$inst getMaster]
  if {![info exists ::register_master([$master getName])]} {
    set clocked 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "CLOCK"} {
        set clocked 1
      }
    }
    set ::register_master([$master getName]) $clocked
  }
  return $::register_master([$master getName])
}

proc output_nets {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend found [$iterm getNet]
    }
  }
  return $found
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Routed length of a net in microns, summed over the segments of its wire paths.
# Vias and patches add nothing.
proc routed_length {net} {
  set name [$net getName]
  if {[info exists ::length_cache($name)]} {
    return $::length_cache($name)
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "net $name has no routed wire"
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set total 0
  set last {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
        || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
      set last {}
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $last]} {
        set total [expr {$total + abs([lindex $point 0] - [lindex $last 0])
                                  + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    }
  }
  if {$total == 0} {
    error "net $name has a wire of no length"
  }
  set ::length_cache($name) [expr {double($total) / $::dbu}]
  return $::length_cache($name)
}

# Everything that a net reaches through logic without passing a clock edge: the data
# pins of registers (scan and clock pins are not data) and the pins of blocks.
proc forward_cone {net} {
  set queue [list $net]
  set seen([$net getName]) 1
  set registers {}
  set block_pins {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock]} {
        lappend block_pins "[plain [$inst getName]]/$pin"
      } elseif {[is_register $inst]} {
        if {$pin eq "D"} {
          lappend registers $inst
        }
      } else {
        foreach next [output_nets $inst] {
          if {![info exists seen([$next getName])]} {
            set seen([$next getName]) 1
            lappend queue $next
          }
        }
      }
    }
    if {[array size seen] > $::max_cone_nets} {
      error "the logic after [$net getName] spreads over more than $::max_cone_nets nets"
    }
  }
  return [list $registers $block_pins]
}

# The combinational path from start_net to net with the most routed wire, as a list
# of nets, or an empty list when start_net does not reach net.
proc longest_path {net start_net} {
  set name [$net getName]
  if {[info exists ::path_memo($name)]} {
    return $::path_memo($name)
  }
  set ::path_memo($name) {}
  if {$name eq [$start_net getName]} {
    set ::path_memo($name) [list $net]
    return $::path_memo($name)
  }
  set source [driver $net]
  if {$source eq ""} {
    return {}
  }
  set inst [$source getInst]
  if {[[$inst getMaster] isBlock] || [is_register $inst]} {
    return {}
  }
  set best {}
  set best_length -1
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set path [longest_path [$iterm getNet] $start_net]
    if {![llength $path]} {
      continue
    }
    set length 0
    foreach step $path {
      set length [expr {$length + [routed_length $step]}]
    }
    if {$length > $best_length} {
      set best $path
      set best_length $length
    }
  }
  if {[llength $best]} {
    set ::path_memo($name) [concat $best [list $net]]
  }
  return $::path_memo($name)
}

# Register chains from one source pin to a set of target pins, found from the netlist
# level by level. Each target gets the chain with the fewest registers, which is the
# one that a word takes when nothing competes with it (the skid buffers' spare entries
# add a register only under back-pressure). The lines printed here are read by
# scripts/routes.py.
proc trace {kind source_inst source_pin targets label} {
  set start [pin_net $source_inst $source_pin]
  set origin "[plain [$source_inst getName]]/$source_pin"
  array set parent {}
  array set reached {}
  set frontier [list [list $origin $start]]
  set level 0
  while {[llength $frontier] && [array size reached] < [llength $targets] && $level <= $::max_registers} {
    set next_frontier {}
    foreach node $frontier {
      lassign $node node_name node_net
      lassign [forward_cone $node_net] registers block_pins
      foreach pin $block_pins {
        if {[lsearch -exact $targets $pin] >= 0 && ![info exists reached($pin)]} {
          set reached($pin) $node_name
        }
      }
      foreach inst $registers {
        set name [plain [$inst getName]]
        if {[info exists parent($name)]} {
          continue
        }
        set parent($name) $node_name
        set register_net($name) [lindex [output_nets $inst] 0]
        if {$register_net($name) eq ""} {
          error "register $name drives nothing"
        }
        lappend next_frontier [list $name $register_net($name)]
      }
    }
    set frontier $next_frontier
    incr level
  }

  foreach target $targets {
    if {![info exists reached($target)]} {
      error "no chain of at most $::max_registers registers from $origin to $target"
    }
    set chain {}
    set node $reached($target)
    while {$node ne $origin} {
      set chain [linsert $chain 0 $node]
      set node $parent($node)
    }
    if {![llength $chain]} {
      error "no register between $origin and $target"
    }

    # one stage per clock edge, each from a register output (or the source pin) to the
    # next register's data pin (or the target pin)
    set ends [concat $chain [list $target]]
    set stage_start $start
    set timing_start [list -through "[$source_inst getName]/$source_pin"]
    set timing_stages {}
    set stage 0
    set total 0
    set worst 0
    foreach end $ends {
      incr stage
      if {$end eq $target} {
        lassign [split $target /] end_inst end_pin
        set end_net [pin_net [find_instance $end_inst] $end_pin]
        set timing_end "[[find_instance $end_inst] getName]/$end_pin"
      } else {
        set end_net [pin_net [find_instance $end] D]
        set timing_end "[[find_instance $end] getName]/D"
      }
      lappend timing_stages [list $stage $timing_start $timing_end]
      array unset ::path_memo
      set path [longest_path $end_net $stage_start]
      if {![llength $path]} {
        error "no logic path into $end in stage $stage of $origin to $target"
      }
      set stage_length 0
      foreach net $path {
        set length [routed_length $net]
        set stage_length [expr {$stage_length + $length}]
        puts [format "NET %s %s %s stage=%d net=%s length=%.2f" $kind $label $target $stage [plain [$net getName]] $length]
      }
      puts [format "STAGE %s %s %s stage=%d end=%s nets=%d length=%.2f" $kind $label $target $stage $end [llength $path] $stage_length]
      set total [expr {$total + $stage_length}]
      if {$stage_length > $worst} {
        set worst $stage_length
      }
      if {$end ne $target} {
        set stage_start [lindex [output_nets [find_instance $end]] 0]
        set timing_start [list -from "[[find_instance $end] getName]/CLK"]
      }
    }
    puts [format "ROUTE %s %s %s registers=%d total=%.2f worst_stage=%.2f" $kind $label $target \
      [llength $chain] $total $worst]

    # the bit with the longest stage (ties to the longer total) stands for its pair of
    # blocks in the timing check, as in scripts/routes.py
    set pair "$kind [lindex [split $label /] 0] [lindex [split $target /] 0]"
    if {[dict exists $::worst_bit $pair]} {
      lassign [dict get $::worst_bit $pair] kept_worst kept_total
    } else {
      lassign {-1 -1} kept_worst kept_total
    }
    if {$worst > $kept_worst || ($worst == $kept_worst && $total > $kept_total)} {
      dict set ::worst_bit $pair [list $worst $total $label $target $timing_stages]
    }
  }
}

set worst_bit [dict create]

# update routes: every data bit of every lane, into the write data pin of each bank
set lanes [expr {[info exists ::env(ROUTES_LANES)] ? $::env(ROUTES_LANES) : "u_lane0 u_lane1 u_lane2 u_lane3"}]
set generator [expr {[info exists ::env(ROUTES_GENERATOR)] ? $::env(ROUTES_GENERATOR) : "u_normgen"}]
set bits [expr {[info exists ::env(ROUTES_BITS)] ? $::env(ROUTES_BITS) : 64}]
set banks {}
for {set bank 0} {$bank < 8} {incr bank} {
  set name "g_bank\[$bank\].u_bank.u_sram.u_macro"
  find_instance $name
  lappend banks $name
}

foreach lane $lanes {
  set lane_inst [find_instance $lane]
  for {set bit 0} {$bit < $bits} {incr bit} {
    set targets [lmap bank $banks {string cat $bank "/wd_in\[$bit\]"}]
    trace update $lane_inst "upd_data\[$bit\]" $targets "$lane/upd_data\[$bit\]"
  }
}

# normal bus: every bit from the generator into each lane
set generator_inst [find_instance $generator]
for {set bit 0} {$bit < $bits} {incr bit} {
  set targets [lmap lane $lanes {string cat $lane "/nrm_data\[$bit\]"}]
  trace normal $generator_inst "nrm_data\[$bit\]" $targets "$generator/nrm_data\[$bit\]"
}

# Setup slack of each stage of the worst bit, at the slow corner on extracted
# parasitics, when the libraries, constraints and parasitics are given.
if {[info exists ::env(ROUTES_SPEF)]} {
  foreach lib $::env(ROUTES_LIBS) {
    read_liberty $lib
  }
  # The constraints take the clock latency of a built tree only when this is set.
  set ::clock_tree_built 1
  read_sdc $::env(ROUTES_SDC)
  read_spef $::env(ROUTES_SPEF)
  dict for {pair entry} $worst_bit {
    lassign $entry worst total label target timing_stages
    foreach timing_stage $timing_stages {
      lassign $timing_stage stage start end
      lassign $start direction start_pin
      set paths [find_timing_paths $direction [get_pins $start_pin] -to [get_pins $end] -path_delay max -group_path_count 1]
      if {![llength $paths]} {
        error "no timed path in stage $stage of $label to $target"
      }
      set path [lindex $paths 0]
      puts [format "SLACK %s %s stage=%d slack=%.1f arrival=%.1f required=%.1f" $label $target $stage \
        [expr {[$path slack] * 1e12}] [expr {[$path data_arrival_time] * 1e12}] [expr {[$path data_required_time] * 1e12}]]
    }
  }
}

puts "ROUTES DONE"
