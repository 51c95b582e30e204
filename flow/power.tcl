# Power grid: M1 and M2 rails, M5 and M6 straps, and the top's M7 to M9 mesh
source flow/common.tcl

read_libraries
read_db $results/2_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# A partition brings its supplies out as M6 pins, which the top joins from its M7 straps.
# The top itself is fed on M9 from bumps on a 40 um pitch.
set top_level [info exists ::env(PARTITION_INSTANCES)]
if {$top_level} {
  define_pdn_grid -name core -voltage_domains CORE -pins M9
} else {
  define_pdn_grid -name core -voltage_domains CORE -pins $::env(PDN_PIN_LAYER)
}

# standard cell rails and straps
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Above M6 the default via arrays break the cut spacing rules, so the M6 to M7 and
# M8 to M9 connections get explicit cut pitches.
if {$top_level} {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
  # M9 is thin, so each rail has a strap every 10 um and a bump lands on every
  # strap of its rail under the pad, where one strap a bump dropped 2.4%. The
  # two-pipe derivative draws more current and halves the pitch (TOP_MESH_*).
  set mesh_width [expr {[info exists ::env(TOP_MESH_WIDTH)] ? $::env(TOP_MESH_WIDTH) : 1.6}]
  set mesh_spacing [expr {[info exists ::env(TOP_MESH_SPACING)] ? $::env(TOP_MESH_SPACING) : 3.4}]
  set mesh_pitch [expr {[info exists ::env(TOP_MESH_PITCH)] ? $::env(TOP_MESH_PITCH) : 10.0}]
  add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 2.0
  add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 2.0
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  define_pdn_grid -name partitions -macro -instances $::env(PARTITION_INSTANCES) -voltage_domains CORE -halo {0 0 0 0}
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
}

# SRAM supplies are M4 pins along the macro. Upright they cross the M5 straps. Turned by
# 90 degrees they run parallel to M5, so they are joined from the M6 straps through a
# via stack instead.
set upright {R0 R180 MX MY}
set turned {R90 R270 MXR90 MYR90}
set found {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $::env(MACRO_NAMES)} {
    lappend found [expr {[$inst getOrient] in $turned ? "turned" : "upright"}]
  }
}
set halo [lrepeat 4 $::env(MACRO_ROWS_HALO_X)]
if {"upright" in $found} {
  define_pdn_grid -name sram -macro -cells $::env(MACRO_NAMES) -orient $upright -voltage_domains CORE -halo $halo
  add_pdn_connect -grid sram -layers {M4 M5}
}
if {"turned" in $found} {
  define_pdn_grid -name sram_turned -macro -cells $::env(MACRO_NAMES) -orient $turned -voltage_domains CORE -halo $halo
  add_pdn_connect -grid sram_turned -layers {M4 M6}
}

pdngen
check_supplies
write_db $results/3_power.odb
