# Scan stitch by location into the level's chains, then the placed DEF and netlist
source flow/common.tcl

load_stage $results/5_place.odb
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# At the top each chain runs through the partitions in the order of the settings, from
# the scan pins on the south edge round the die, and ends in the top's own flops.
set partitions [expr {[info exists ::env(SCAN_PARTITION_ORDER)] ? $::env(SCAN_PARTITION_ORDER) : {}}]

# The net on a port, made if the port has none yet
proc port_net {name} {
  set port [[ord::get_db_block] findBTerm $name]
  if {$port eq "NULL"} {
    error "scan port $name is missing"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $port connect $net
  }
  return $net
}

# The net on a flop's QN, made if its output is unread
proc output_net {flop} {
  set pin [$flop findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_q"]
    $pin connect $net
  }
  return $net
}

# Scan flops with their placed centres. A flop that takes its D straight from an input
# port is the first stage of a retiming or port register, and no chain may end on it.
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set first_stage 0
  set data [[$inst findITerm D] getNet]
  if {$data ne "NULL" && [llength [$data getBTerms]]} {
    set first_stage 1
  }
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $first_stage]
}
set total [llength $flops]
if {$total < $chains} {
  error "only $total scan flops for $chains chains"
}

# Chains are vertical strips of equal length. Inside a strip the chain snakes through
# bands of 20 rows, so each step is a short hop to a neighbour.
set band [expr {20 * 270}]
set flops [lsort -integer -index 1 $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set order {}
  foreach flop [lrange $flops $first $last] {
    lassign $flop inst x y first_stage
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend order [list $inst $row $key $first_stage]
  }
  set order [lsort -integer -index 2 $order]
  set order [lsort -integer -index 1 $order]

  # move the last flop that is no first stage to the end
  for {set end [expr {[llength $order] - 1}]} {$end >= 0 && [lindex $order $end 3]} {incr end -1} {}
  if {$end < 0} {
    error "chain $chain holds only first-stage flops"
  }
  set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]

  # scan_in[i], then the partitions' own chains i, then each QN into the next SI,
  # then scan_out[i]
  set previous [port_net "scan_in\[$chain\]"]
  foreach name $partitions {
    set part [$block findInst $name]
    set input [$part findITerm "scan_in\[$chain\]"]
    $input disconnect
    $input connect $previous
    set output [$part findITerm "scan_out\[$chain\]"]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "${name}_scan_out_$chain"]
      $output connect $previous
    }
  }
  foreach entry $order {
    set flop [lindex $entry 0]
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop]
  }

  # The output port leaves its tie for the chain's last flop. The tie cell goes too
  # when the port was all it drove.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  if {$tied ne "NULL"} {
    $port disconnect
    set pins [$tied getITerms]
    if {[llength $pins] == 1} {
      set cell [[lindex $pins 0] getInst]
      if {[string match TIE* [[$cell getMaster] getName]]} {
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $tied
      }
    }
  }
  $port connect $previous
  puts "scan chain $chain: [llength $order] flops"
}

check_constrained

# The chain's last flop now also drives its scan output across the block, so that wire
# is buffered before it slows the flop's functional fan-out.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
global_connect
source flow/report.tcl

write_db $results/6_scan_stitch.odb
write_def $results/placed.def
write_verilog $results/placed.v
