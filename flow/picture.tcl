# Picture of a placed level, from its DEF
foreach lef [concat $::env(LEF_FILES) [lsearch -all -inline $::env(PARTITION_VIEWS) *.lef]] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::fit
save_image -resolution 0.25 $::env(IMAGE_FILE)
