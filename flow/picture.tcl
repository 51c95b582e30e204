# Picture of a placed or routed level, from its DEF
foreach lef [concat $::env(LEF_FILES) [lsearch -all -inline $::env(PARTITION_VIEWS) *.lef]] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# A placed level shows its cells and macros without the supply grid above them, a
# routed one its signal and clock wires on M2 to M7 without the supplies.
set hidden {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8}
if {[info exists ::env(PICTURE_ROUTED)]} {
  set hidden {Nets/Power Nets/Ground M1 V1 M8 V8 M9}
}
set options {}
foreach item $hidden {
  if {[string match M* $item] || [string match V* $item]} {
    set item Layers/$item
  }
  lappend options -display_option [list $item false]
}
save_image -resolution 0.25 {*}$options $::env(IMAGE_FILE)
