# Scan swap: every plain flop becomes the SDFH of the same drive and threshold
source flow/common.tcl

read_libraries
read_db $results/3_power.odb

# ASAP7's scan_replace does not work, so each flop is rebuilt under its own name with
# the same nets, and its scan enable joined to the port. SI stays open until the stitch.
set db [ord::get_db]
set block [ord::get_db_block]
set enable_port [$block findBTerm $::env(SCAN_ENABLE)]
set enable [$enable_port getNet]
if {$enable eq "NULL"} {
  set enable [odb::dbNet_create $block $::env(SCAN_ENABLE)]
  $enable_port connect $enable
}

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    error "[$inst getName] is already a scan flop"
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $master -> drive vt]} {
    if {[string match DFF* $master]} {
      error "[$inst getName] ($master) has no scan twin"
    }
    continue
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $enable
  if {$group ne "NULL"} {
    $group addInst $flop
  }
  incr swapped
}
puts "scan swap: $swapped flops"

global_connect
check_supplies
write_db $results/4_scan_swap.odb
