# Clock tree, scan enable tree, and setup and hold repair at SS and FF
source flow/common.tcl

source flow/scenes.tcl

read_scenes
read_db $results/6_scan_stitch.odb
read_constraints
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The platform's clock wire value (51 ohm/um) is far above the M5 that the tree
# is routed on, and would make the tree build for a slower wire than it gets.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# scan enable tree
set block [ord::get_db_block]
insert_buffer -net $::env(SCAN_ENABLE) -buffer_cell $::env(CTS_BUFFER) \
  -buffer_name scan_enable_root -net_name scan_enable_tree

# The tree builder puts SRAM clock pins on a macro tree of their own, which
# clocks them well ahead of the registers around them. Take them off the clock
# here and hang each on a nearby leaf of the register tree afterwards.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(MACRO_NAMES)} {
    set pin [$inst findITerm clk]
    lappend srams $inst
    $pin disconnect
  }
}

clock_tree_synthesis -root_buf $::env(CTS_BUFFER) -buf_list $::env(CTS_BUFFER) \
  -max_skew $::env(CTS_MAX_SKEW) -apply_ndr none

# scan chains in clock-leaf order
source flow/scan_order.tcl

# A port that meets logic other than a register gets a buffer of its own, so the
# top sees one known load or driver at the pin. Repairs would take the buffer out
# again, so it is kept by dont_touch. Its name leaves out the port's brackets,
# because extracted parasitics of a bracketed instance name are not matched back.
# An input that meets a repair buffer gets one as well, since that buffer stands by
# its loads. At the top it left up to 85 um of wire after the pin, which global
# routing priced at 1.7 times its extracted load, and hold at FF missed by 6 ps.
# Ports named in PORT_BUFFER_ALWAYS get one whatever they meet, so that the wire
# to a far register is the block's own and not the top's.
set always [expr {[info exists ::env(PORT_BUFFER_ALWAYS)] ? $::env(PORT_BUFFER_ALWAYS) : {}}]
foreach port [$block getBTerms] {
  set name [$port getName]
  set net [$port getNet]
  if {$net eq "NULL" || [$net isSpecial] || $name in [list clk $::env(SCAN_ENABLE)]} {
    continue
  }
  set kept [expr {[$port getIoType] eq "INPUT" ? {^(SDF|DFF)} : {^(SDF|DFF|BUF)}}]
  set bare 0
  foreach pattern $always {
    if {[string match $pattern $name]} {
      set bare 1
    }
  }
  foreach iterm [$net getITerms] {
    if {![regexp $kept [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    set plain [string map {[ _ ] _} $name]
    set buffer [insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER) \
      -buffer_name ${plain}_port_buffer -net_name ${plain}_buffered]
    set_dont_touch $buffer
    puts "port $name: buffered"
  }
}

# SRAM clock pins onto the register tree. Each SRAM gets a buffer of its own at its
# clock pin, fed from the net of the nearest ungated leaf buffer, so it is clocked
# with the registers around it and its 25 fF pin does not slow that leaf.
proc ungated_leaf {net clock_port} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [expr {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq $clock_port}]
    }
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

set buffer_master [[ord::get_db] findMaster $::env(CTS_BUFFER)]
foreach inst $srams {
  set pin_box [[$inst findITerm clk] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf [$block getInsts] {
    if {![string match clkbuf* [$leaf getName]]} {
      continue
    }
    set output [[$leaf findITerm Y] getNet]
    set sinks 0
    foreach iterm [$output getITerms] {
      if {[string match *DF* [[[$iterm getInst] getMaster] getName]]} {
        incr sinks
      }
    }
    if {!$sinks} {
      continue
    }
    set leaf_box [$leaf getBBox]
    set distance [expr {abs([$leaf_box xMin] - $x) + abs([$leaf_box yMin] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      if {[ungated_leaf $output clk]} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "no register leaf of the clock tree for [$inst getName]"
  }

  set name [string map {. _} [$inst getName]]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_${name}]
  set clock_net [odb::dbNet_create $block clknet_${name}]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $clock_net
  [$inst findITerm clk] connect $clock_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "[$inst getName] clocked beside [$best getName], [format %.1f [expr {$best_distance / 1000.0}]] um away"
}
detailed_placement

# Port budgets count from the mean arrival at the registers, so the constraints
# are read again now that the tree exists.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# limits, the scan enable tree among them, then setup and hold
repair_design
set widest 0
foreach inst [$block getInsts] {
  set enable_pin [$inst findITerm SE]
  if {$enable_pin ne "NULL" && [$enable_pin getNet] ne "NULL"} {
    set widest [expr {max($widest, [llength [[$enable_pin getNet] getITerms]])}]
  }
}
puts "scan enable tree: at most $widest pins on a net"
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement
global_connect

# skew, insertion and slack at each corner
estimate_parasitics -placement
foreach corner_name $corners {
  report_clock_skew -corner $corner_name -digits 1
  puts "insertion at $corner_name: [format %.1f [mean_clock_arrival clk $corner_name]] ps"
}
report_scenes
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $results/8_cts.paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $results/8_cts.hold.rpt
write_db $results/8_cts.odb
