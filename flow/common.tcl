# Views, loading and checks shared by the flow's stages

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set results $::env(RESULTS_DIR)

# partitions' own views at the corner of this session
proc partition_views {suffix} {
  set found {}
  foreach view $::env(PARTITION_VIEWS) {
    if {[string match *$suffix $view]} {
      lappend found $view
    }
  }
  return $found
}

proc read_libraries {} {
  foreach lib [concat $::env(LIB_FILES_$::corner) $::env(MACRO_LIB_FILES) [partition_views _$::corner.lib]] {
    read_liberty $lib
  }
}

proc read_lefs {} {
  foreach lef [concat $::env(LEF_FILES) [partition_views .lef]] {
    read_lef $lef
  }
}

# A stage after the floorplan: the database, its constraints and wire values.
# The flow frees scan_en, which the functional SDC holds low, so shift paths are timed too.
proc load_stage {odb} {
  read_libraries
  read_db $odb
  read_constraints
  source $::env(SET_RC_TCL)
}

# The functional constraints with scan_en free
proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
}

# Every endpoint and port is constrained, and every clock reaches its registers.
# Until the chains are stitched the open SI pins can be passed over.
proc check_constrained {{open_scan_inputs 0}} {
  with_output_to_variable report { check_setup -verbose }
  set faults {}
  set heading ""
  foreach line [split $report "\n"] {
    if {[string match Warning:* $line]} {
      set heading $line
      if {![regexp {unconstrained endpoint} $line]} {
        lappend faults $line
      }
    } elseif {[string trim $line] ne ""} {
      if {!($open_scan_inputs && [string match */SI [string trim $line]])} {
        lappend faults "$heading [string trim $line]"
      }
    }
  }
  if {[llength $faults]} {
    puts [join [lrange $faults 0 50] "\n"]
    error "the constraints leave [llength $faults] paths or ports unchecked"
  }
}

# Each macro or partition is placed inside the core, on the manufacturing grid, and
# overlaps no other.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {![$inst isPlaced]} {
      error "macro $name is not placed"
    }
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name at $corners lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      error "macro $name at $corners is off the manufacturing grid"
    }
    foreach {other others} $boxes {
      lassign $others x1 y1 x2 y2
      if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
        error "macros $name and $other overlap"
      }
    }
    lappend boxes $name $corners
    puts "macro $name [[$inst getMaster] getName] [$inst getOrient] at [lmap value $corners {expr {$value / 1000.0}}]"
  }
}

# Both supplies reach every cell and macro.
proc check_supplies {} {
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
