# Floorplan: die, rows, tracks, macros, keep-outs, taps and pins
source flow/common.tcl

read_lefs
read_libraries
read_verilog $results/1_synth.v
link_design $::env(DESIGN_NAME)
read_constraints

# die, tracks, macros and pin regions as derived by flow/floorplan.py
source $results/2_floorplan.plan.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Corner keep-out of the top: no wires from M1 to M7, and the rows end at its west
# edge, so no tap or end cap lands inside it.
if {[info exists keepout]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [lmap value $keepout {expr {round($value * $dbu)}}] x1 y1 x2 y2
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer $layer] $x1 $y1 $x2 $y2
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y1 || [$box xMax] <= $x1} {
      continue
    }
    set site [$row getSite]
    lassign [$row getOrigin] origin_x origin_y
    set sites [expr {($x1 - $origin_x) / [$site getWidth]}]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites [$site getWidth]
  }
}

# The front end and sequencer are held to the band between the western lanes.
if {[info exists front_band]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block front_band]
  odb::dbBox_create $region {*}[lmap value $front_band {expr {round($value * $dbu)}}]
  set group [odb::dbGroup_create $region front_band]
  set members 0
  foreach inst [$block getInsts] {
    foreach prefix $::env(FRONT_BAND_INSTANCES) {
      if {[string match $prefix.* [$inst getName]]} {
        $group addInst $inst
        incr members
      }
    }
  }
  puts "front band: $members cells"
}

# well taps and end caps, with rows kept clear of the macros' edges
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# pins
if {[info exists clock_pin_x]} {
  place_pin -pin_name clk -layer $::env(IO_PLACER_V) -location [list $clock_pin_x 0] -force_to_die_boundary
}
if {![info exists pins_in_order]} {
  place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -min_distance 2 -min_distance_in_tracks
}

check_macros
write_db $results/2_floorplan.odb

