# Picture of a placed level, from its DEF
foreach lef [concat $::env(LEF_FILES) [lsearch -all -inline $::env(PARTITION_VIEWS) *.lef]] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# cells and macros, without the supply grid above them
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list "Layers/$layer" false]
}
save_image -resolution 0.25 {*}$options $::env(IMAGE_FILE)
