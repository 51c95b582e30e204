# Scan chains in clock-leaf order, once the clock tree is built. Each chain keeps its
# flops, and only their order changes.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc passes_signal {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isDoNotTouch] || ![regexp {^(BUF|INV|HB)} [$master getName]]} {
    return 0
  }
  return 1
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A chain from its scan output back to where it enters: the scan input port, or at the
# top the last partition's chain. Buffers that repair put on a link are passed over.
proc trace_chain {index} {
  set port [[ord::get_db_block] findBTerm "scan_out\[$index\]"]
  set net [$port getNet]
  set flops {}
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [list $net [lreverse $flops]]
    }
    set inst [$driver getInst]
    if {[passes_signal $inst]} {
      set net [input_net $inst]
    } elseif {[string match SDFH* [[$inst getMaster] getName]] && [[$driver getMTerm] getName] eq "QN"} {
      lappend flops $inst
      set net [[$inst findITerm SI] getNet]
      if {$net eq "NULL"} {
        error "chain $index breaks at [$inst getName], whose SI is open"
      }
    } elseif {[[$inst getMaster] isBlock]} {
      return [list $net [lreverse $flops]]
    } else {
      error "chain $index runs through [$inst getName] ([[$inst getMaster] getName])"
    }
  }
}

# The flops of one leaf, each next the nearest to the one before
proc nearest_order {flops x y} {
  set order {}
  while {[llength $flops]} {
    set best 0
    set best_distance -1
    set position 0
    foreach flop $flops {
      lassign [centre $flop] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $position
        set best_distance $distance
      }
      incr position
    }
    set flop [lindex $flops $best]
    lappend order $flop
    lassign [centre $flop] x y
    set flops [lreplace $flops $best $best]
  }
  return $order
}

# A leaf's cells take about this much of the die, so bands of one leaf's height take
# the leaves in turn.
set leaf_nets {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set leaf_nets [[[$inst findITerm CLK] getNet] getName] 1
  }
}
set core [$block getCoreArea]
set band [expr {max(1, int(sqrt(double([$core dx]) * [$core dy] / [dict size $leaf_nets])))}]
puts "scan order: [dict size $leaf_nets] clock leaves, bands of [format %.1f [expr {double($band) / $dbu}]] um"

set chains $::env(SCAN_CHAINS)
set crossings_before 0
set crossings_after 0
for {set chain 0} {$chain < $chains} {incr chain} {
  lassign [trace_chain $chain] entry flops

  # leaves of the chain, with their centres
  set groups {}
  set previous_leaf ""
  foreach flop $flops {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr crossings_before
    }
    set previous_leaf $leaf
    dict lappend groups $leaf $flop
  }
  set keys {}
  dict for {leaf members} $groups {
    set sum_x 0
    set sum_y 0
    foreach flop $members {
      lassign [centre $flop] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    set row [expr {$y / $band}]
    lappend keys [list $leaf $row [expr {$row % 2 ? -$x : $x}]]
  }
  set keys [lsort -integer -index 2 $keys]
  set keys [lsort -integer -index 1 $keys]

  # leaf after leaf, from the first flop of the old order
  lassign [centre [lindex $flops 0]] x y
  set order {}
  foreach key $keys {
    set members [nearest_order [dict get $groups [lindex $key 0]] $x $y]
    lappend order {*}$members
    lassign [centre [lindex $members end]] x y
  }

  # The last flop must not be the first stage of a port register, as in the stitch.
  for {set end [expr {[llength $order] - 1}]} {$end >= 0} {incr end -1} {
    set data [[[lindex $order $end] findITerm D] getNet]
    if {$data eq "NULL" || ![llength [$data getBTerms]]} {
      break
    }
  }
  if {$end < 0} {
    error "chain $chain holds only first-stage flops"
  }
  set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]

  # old links off, then the buffers that drove nothing else
  set port [$block findBTerm "scan_out\[$chain\]"]
  set nets [list [$port getNet]]
  $port disconnect
  foreach flop $flops {
    lappend nets [[$flop findITerm SI] getNet]
    [$flop findITerm SI] disconnect
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
      continue
    }
    set driver [driver_of $net]
    if {$driver ne "NULL" && [passes_signal [$driver getInst]]} {
      set inst [$driver getInst]
      lappend nets [input_net $inst]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }

  # new links
  set previous $entry
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  $port connect $previous

  set previous_leaf ""
  foreach flop $order {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr crossings_after
    }
    set previous_leaf $leaf
  }
  puts "scan chain $chain: [llength $order] flops on [dict size $groups] leaves"
}
puts "scan order: links between leaves $crossings_before before, $crossings_after after"
