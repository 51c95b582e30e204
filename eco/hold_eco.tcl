# Hold ECO on the routed top: a delay cell on the top's side of each partition
# pin whose outside hold share is under the ECO margin.
#
# The pins and what each needs come from the port-budget report of the start
# layout (make eco-budgets: flat timing of every level, hold only, on the flow's
# own extraction), read here as a table. For each pin the script inserts one of the
# kit's delay or buffer cells between the pin and the top's logic, puts it in a
# gap of fill near the top's first cell on the pin's worst hold path, reroutes
# only the nets whose pins changed, and fills the rest of the gap again. It then
# extracts the new layout as the flow's final stage does, and writes the ECO's
# database, DEF, netlist and SPEF only if every fixed pin reaches the margin at
# SS and FF; otherwise it stops with an error. No start cell moves and no logic
# changes beyond the added cells.
#
# Environment: RESULTS_DIR (the ECO's folder), ECO_START and ECO_START_SPEF (the
# routed start database and the flow's extraction of it), ECO_PINS (the report's
# pins, from scripts/port_budgets.py --pins), FILL_CELLS and the flow's
# routing settings.

source flow/common.tcl
source flow/scenes.tcl

# Target margin of each fixed pin's outside hold share, read on the flow's own
# extraction. The budget itself asks for an outside hold share of at least 0 ps
# (Partitions, Port budgets). To it comes the gap between the flow's
# extraction and the sign-off on a port path that the closure record measured
# (Cells that the layout adds, Crosstalk cures at the top): the hold path from
# job_data[118] read +5.3 ps on the flow's own extraction and -6.2 ps at
# sign-off, 11.5 ps apart. Part of that gap lies in the port delay's reference
# register of the top's own constraints, which flat budgets do not use, so the
# margin is on the safe side.
set budget_ps 0.0
set extraction_gap_ps 11.5
set margin_ps [expr {$budget_ps + $extraction_gap_ps}]

# Cells to try, least delay first: the kit's hold delay cells, then a buffer
# for a pin that needs little. The placement estimate must exceed the need by
# the guard, since the routed wire differs from its estimate.
set candidates {BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# ECO_GUARD_PS may set another guard: the self-test sets a wrong one, which the
# check on the extracted layout must catch.
set guard_ps [expr {[info exists ::env(ECO_GUARD_PS)] ? $::env(ECO_GUARD_PS) : 2.0}]
# Farthest that a gap of fill may lie from the spot that the cell is meant for.
set search_um 10.0

set fill_masters $::env(FILL_CELLS)
set out $results

proc eco_log {text} {
  puts "ECO: $text"
}

# ------------------------------------------------------------------------------
# Start layout
read_scenes
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints
source $::env(SET_RC_TCL)
# every time below is in ps, as the constraints are
set_cmd_units -time ps
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# ------------------------------------------------------------------------------
# Pins to fix, from the start layout's port-budget report: a table with a line
# for each pin, check and session, faults as comment lines, and an end line
# with the count, without which the table is taken as cut short.
set handle [open $::env(ECO_PINS)]
set lines [split [string trimright [read $handle] "\n"] "\n"]
close $handle
set report_faults {}
set rows {}
set header {}
set ended -1
foreach line $lines {
  set fields [split $line "\t"]
  if {[lindex $fields 0] eq "# fault"} {
    lappend report_faults [lindex $fields 1]
  } elseif {[lindex $fields 0] eq "# end"} {
    set ended [lindex [lindex $fields 1] 0]
  } elseif {[string index $line 0] eq "#"} {
    continue
  } elseif {![llength $header]} {
    set header $fields
  } else {
    if {[llength $fields] != [llength $header]} {
      error "the port-budget table has a line of [llength $fields] fields, not [llength $header]: $line"
    }
    set row {}
    foreach name $header value $fields {
      dict set row $name $value
    }
    lappend rows $row
  }
}
if {$ended != [llength $rows]} {
  error "the port-budget table holds [llength $rows] lines and ends with '$ended': it was cut short"
}
# An outside hold share short is what the ECO mends. An inside one is the
# partition's, which the ECO does not touch: it is listed here, and the port
# budgets of the ECO layout on the sign-off's parasitics judge it. Any other
# fault stops the ECO.
foreach fault $report_faults {
  if {[regexp {hold: inside margin short by} $fault]} {
    eco_log "left to the partition, not mended here: $fault"
  } elseif {![regexp {hold: outside margin short by} $fault]} {
    error "the start layout's port-budget report has a fault that this ECO does not mend: $fault"
  }
}
# need(pin, corner): ps to add so that the outside hold share reaches the margin
set needs {}
set before {}
set hold_entries 0
foreach entry $rows {
  if {[dict get $entry side] ne "min"} {
    continue
  }
  incr hold_entries
  set key [dict get $entry instance]/[dict get $entry port]
  set corner_name [dict get $entry corner]
  set share_ps [expr {[dict get $entry outside_slack_ns] * 1000.0}]
  if {![dict exists $before $key $corner_name] || $share_ps < [dict get $before $key $corner_name]} {
    dict set before $key $corner_name $share_ps
    dict set before $key direction [dict get $entry direction]
  }
}
if {!$hold_entries} {
  error "the start layout's port-budget report holds no hold figures"
}
dict for {key figures} $before {
  foreach corner_name $corners {
    if {![dict exists $figures $corner_name]} {
      error "the port-budget report has no $corner_name hold figure for $key"
    }
    set short [expr {$margin_ps - [dict get $figures $corner_name]}]
    if {$short > 0} {
      dict set needs $key $corner_name $short
    }
  }
}
eco_log [format "margin %.1f ps (budget %.1f ps + extraction gap %.1f ps); %d pins read, %d under the margin" \
  $margin_ps $budget_ps $extraction_gap_ps [dict size $before] [dict size $needs]]
if {![dict size $needs]} {
  error "no pin is under the margin: there is nothing for this ECO to do"
}
foreach key [lsort -dictionary [dict keys $needs]] {
  set text [lmap corner_name $corners {
    format "%s %+.1f ps" $corner_name [dict get $before $key $corner_name]
  }]
  eco_log "pin $key ([dict get $before $key direction]) outside hold share [join $text {, }]"
}

# The worst of the path ends that the timer gives (one a path group), or ""
proc worst_path {args} {
  set worst ""
  foreach path [find_timing_paths {*}$args] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

# ------------------------------------------------------------------------------
# Timing through a pin: hold slack of its worst path and arrival at the pin, per
# corner. What the budget calls the outside share moves by the change in
# (slack - arrival at the pin) for a partition output, whose inside part ends
# at the pin, and by the change in the arrival for a partition input.
proc pin_figures {key} {
  set pin [get_pins $key]
  set figures {}
  foreach corner_name $::corners {
    set path [worst_path -through $pin -path_delay min -scenes $corner_name]
    if {$path eq ""} {
      error "no hold path runs through $key at $corner_name"
    }
    set at ""
    foreach point [get_property $path points] {
      if {[get_full_name [get_property $point pin]] eq $key} {
        set at [get_property $point arrival]
        break
      }
    }
    if {$at eq ""} {
      error "the worst hold path through $key at $corner_name does not list the pin"
    }
    dict set figures $corner_name slack [get_property $path slack]
    dict set figures $corner_name at $at
    set setup [worst_path -through $pin -path_delay max -scenes $corner_name]
    dict set figures $corner_name setup [expr {$setup ne "" ? [get_property $setup slack] : "inf"}]
    dict set figures $corner_name endpoint [get_full_name [get_property $path endpoint]]
  }
  return $figures
}

proc share_term {figures corner_name direction} {
  if {$direction eq "output"} {
    return [expr {[dict get $figures $corner_name slack] - [dict get $figures $corner_name at]}]
  }
  return [dict get $figures $corner_name at]
}

proc worst_setup {} {
  set worst {}
  foreach corner_name $::corners {
    set path [worst_path -path_delay max -scenes $corner_name]
    dict set worst $corner_name [get_property $path slack]
  }
  return $worst
}

# Where the cell should go: beside the first top cell after an output pin on its
# worst hold path at SS, or beside an input pin's own driver side.
proc first_top_cell {key} {
  set pin [get_pins $key]
  set path [worst_path -through $pin -path_delay min -scenes [lindex $::corners 0]]
  set points [get_property $path points]
  set index [lsearch -exact [lmap point $points { get_full_name [get_property $point pin] }] $key]
  set next [lindex $points $index+1]
  if {$next eq ""} {
    error "no cell follows $key on its worst hold path"
  }
  return [get_full_name [get_property $next pin]]
}

proc pin_location {name} {
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "no pin $name in the database"
  }
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ------------------------------------------------------------------------------
# Gaps of fill near the spots. One pass over the instances collects the fill in
# a window round each spot, by row; a place for a cell is a site-aligned span of
# a row that lies wholly on abutting fill, nearest the spot.
proc fill_near {spots} {
  set reach [expr {round($::search_um * $::dbu)}]
  set found {}
  foreach inst [$::block getInsts] {
    if {![is_fill $inst]} {
      continue
    }
    set box [$inst getBBox]
    foreach spot $spots {
      lassign $spot x y
      if {[$box xMax] >= $x - $reach && [$box xMin] <= $x + $reach && [$box yMax] >= $y - $reach && [$box yMin] <= $y + $reach} {
        dict lappend found [$box yMin] [list [$box xMin] [$box xMax] $inst]
        break
      }
    }
  }
  return $found
}

proc is_fill {inst} {
  return [expr {[[$inst getMaster] getName] in $::fill_masters}]
}

# {distance x row_y fills} of the best place for a cell of this width, or {}
proc find_gap {fills x y width} {
  set reach [expr {round($::search_um * $::dbu)}]
  set best {}
  dict for {row_y spans} $fills {
    set spans [lsort -integer -index 0 $spans]
    # runs of abutting fill
    set runs {}
    set run {}
    foreach span $spans {
      if {[llength $run] && [lindex $span 0] == [lindex $run 1]} {
        lset run 1 [lindex $span 1]
        lappend run [lindex $span 2]
      } else {
        if {[llength $run]} {
          lappend runs $run
        }
        set run [list [lindex $span 0] [lindex $span 1] [lindex $span 2]]
      }
    }
    if {[llength $run]} {
      lappend runs $run
    }
    foreach run $runs {
      lassign $run lo hi
      if {$hi - $lo < $width} {
        continue
      }
      lassign [dict get $::row_info $row_y] site origin
      # site-aligned start nearest the spot, inside the run
      set want [expr {$x - $width / 2}]
      set start [expr {$origin + round(double($want - $origin) / $site) * $site}]
      set first [expr {$origin + int(ceil(double($lo - $origin) / $site)) * $site}]
      set last [expr {$origin + int(floor(double($hi - $width - $origin) / $site)) * $site}]
      if {$first > $last} {
        continue
      }
      set start [expr {max($first, min($last, $start))}]
      set distance [expr {abs($start + $width / 2 - $x) + abs($row_y - $y)}]
      if {$distance > 2 * $reach} {
        continue
      }
      if {![llength $best] || $distance < [lindex $best 0]} {
        set fills_here {}
        foreach inst [lrange $run 2 end] {
          set box [$inst getBBox]
          if {[$box xMax] > $start && [$box xMin] < $start + $width} {
            lappend fills_here $inst
          }
        }
        set best [list $distance $start $row_y $fills_here]
      }
    }
  }
  return $best
}

# rows by their lower edge: site width, origin and orientation
set row_info {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {![dict exists $row_info [$box yMin]]} {
    lassign [$row getOrigin] row_x row_y
    dict set row_info [$box yMin] [list [[$row getSite] getWidth] $row_x [$row getOrient]]
  }
}

# ------------------------------------------------------------------------------
# Figures of the start on its own extraction, and where each cell should go
read_spef $::env(ECO_START_SPEF)
set keys [lsort -dictionary [dict keys $needs]]
set start_figures {}
set start_setup [worst_setup]
set spots {}
foreach key $keys {
  dict set start_figures $key [pin_figures $key]
  set direction [dict get $before $key direction]
  set target [expr {$direction eq "output" ? [first_top_cell $key] : $key}]
  dict set spots $key [pin_location $target]
  dict set targets $key $target
}
set fills [fill_near [dict values $spots]]
set widest 0
foreach name $candidates {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "the kit has no cell $name"
  }
  set widest [expr {max($widest, [$master getWidth])}]
}

# Each trial is judged against the start on the same placement estimate.
estimate_parasitics -placement
set estimate_start {}
foreach key $keys {
  dict set estimate_start $key [pin_figures $key]
}

# ------------------------------------------------------------------------------
# The edits
global_route -start_incremental
set added {}
set touched {}
set index 0
foreach key $keys {
  set direction [dict get $before $key direction]
  lassign [dict get $spots $key] x y
  set gap [find_gap $fills $x $y $widest]
  if {![llength $gap]} {
    error "no gap of fill within $search_um um of [dict get $targets $key] for the cell of $key"
  }
  lassign $gap distance gap_x gap_y gap_fills
  foreach fill $gap_fills {
    # drop the fill from the list of gaps, then from the layout
    dict for {row_y spans} $fills {
      dict set fills $row_y [lsearch -all -inline -not -index 2 $spans $fill]
    }
    odb::dbInst_destroy $fill
  }

  set location [list [expr {double($gap_x) / $dbu}] [expr {double($gap_y) / $dbu}]]
  if {$direction eq "output"} {
    set made [insert_buffer -buffer_cell [lindex $candidates 0] -net [get_nets -of_objects [get_pins $key]] \
      -location $location -buffer_name eco_hold -net_name eco_hold_net]
  } else {
    set made [insert_buffer -buffer_cell [lindex $candidates 0] -load_pins [get_pins $key] \
      -location $location -buffer_name eco_hold -net_name eco_hold_net]
  }
  set inst [$block findInst [get_full_name $made]]
  if {$inst eq "NULL"} {
    error "the cell inserted for $key is not in the database"
  }
  $inst setOrient [lindex [dict get $row_info $gap_y] 2]
  $inst setLocation $gap_x $gap_y
  $inst setPlacementStatus PLACED

  # the smallest candidate whose estimated gain covers the need at every corner
  set chosen ""
  foreach name $candidates {
    if {[[$inst getMaster] getName] ne $name} {
      replace_cell [get_cells [$inst getName]] $name
    }
    estimate_parasitics -placement
    set figures [pin_figures $key]
    set enough 1
    set gains {}
    foreach corner_name $corners {
      set gain [expr {[share_term $figures $corner_name $direction] - [share_term [dict get $estimate_start $key] $corner_name $direction]}]
      lappend gains [format "%s %+.1f" $corner_name $gain]
      set need [expr {[dict exists $needs $key $corner_name] ? [dict get $needs $key $corner_name] : 0.0}]
      if {$gain < $need + $guard_ps} {
        set enough 0
      }
    }
    eco_log "trial $key [$inst getName] $name: estimated gain [join $gains {, }] ps"
    if {$enough} {
      set chosen $name
      break
    }
  }
  if {$chosen eq ""} {
    error "no cell of [join $candidates {, }] gives $key its need on the placement estimate"
  }
  # nets whose pins changed: the pin's own net, rerouted, and the new one
  dict set added [$inst getName] [list $key $chosen $gap_x $gap_y [dict get $targets $key] $distance]
  incr index
}

# the nets that the cells split, each of whose pins changed
foreach name [dict keys $added] {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_connect
check_placement

# ------------------------------------------------------------------------------
# Routing of the touched nets alone, with the route stage's layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
global_route -end_incremental -congestion_report_file $out/eco.congestion.rpt
detailed_route -output_drc $out/eco.drc.rpt -verbose 1

# fill back into what is left of each gap
filler_placement -prefix ECO_FILL_ $fill_masters
global_connect
check_placement

# ------------------------------------------------------------------------------
# Outputs under provisional names; extraction drops the router's patches, so
# the layout is written first, as in the final stage.
write_db $out/10_final.odb.unchecked
write_def $out/final.def.unchecked
write_verilog $out/final.v.unchecked
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/final.spef.unchecked
read_spef $out/final.spef.unchecked

# ------------------------------------------------------------------------------
# The margin, on the extracted layout
set faults {}
foreach key $keys {
  set direction [dict get $before $key direction]
  set figures [pin_figures $key]
  set text {}
  foreach corner_name $corners {
    set gain [expr {[share_term $figures $corner_name $direction] - [share_term [dict get $start_figures $key] $corner_name $direction]}]
    set share [expr {[dict get $before $key $corner_name] + $gain}]
    lappend text [format "%s %+.1f -> %+.1f ps (hold slack %+.1f -> %+.1f, setup %+.1f -> %+.1f)" $corner_name \
      [dict get $before $key $corner_name] $share [dict get $start_figures $key $corner_name slack] \
      [dict get $figures $corner_name slack] [dict get $start_figures $key $corner_name setup] [dict get $figures $corner_name setup]]
    if {$share < $margin_ps} {
      lappend faults [format "%s at %s: outside hold share %+.1f ps, under the margin of %.1f ps" $key $corner_name $share $margin_ps]
    }
    if {[dict get $figures $corner_name setup] < 0} {
      lappend faults [format "%s at %s: setup slack %+.1f ps" $key $corner_name [dict get $figures $corner_name setup]]
    }
  }
  eco_log "result $key: [join $text {; }]"
}
set end_setup [worst_setup]
foreach corner_name $corners {
  eco_log [format "worst setup slack at %s: %+.1f -> %+.1f ps" $corner_name [dict get $start_setup $corner_name] [dict get $end_setup $corner_name]]
  if {[dict get $end_setup $corner_name] < [dict get $start_setup $corner_name] - 1.0} {
    lappend faults [format "worst setup slack at %s fell by more than 1 ps" $corner_name]
  }
}
if {[llength $faults]} {
  error "the ECO misses its margin; nothing is written:\n[join $faults \n]"
}

# ------------------------------------------------------------------------------
foreach name {10_final.odb final.def final.v final.spef} {
  file rename -force $out/$name.unchecked $out/$name
}
eco_log "added [dict size $added] cells:"
dict for {name entry} $added {
  lassign $entry key master gap_x gap_y target distance
  eco_log [format "  %s %s at (%.3f, %.3f) um for %s, %.2f um from %s" $name $master \
    [expr {double($gap_x) / $dbu}] [expr {double($gap_y) / $dbu}] $key [expr {double($distance) / $dbu}] $target]
}
eco_log "rerouted [dict size $touched] nets: [join [lsort -dictionary [dict keys $touched]] {, }]"
