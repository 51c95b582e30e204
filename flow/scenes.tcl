# Slow and fast corners in one session, the SRAMs' typical view at each. A
# partition has one clock and no divided or generated one, so each scene times
# as a session of its own would.
set corners {SS FF}

proc read_scenes {} {
  foreach lib [concat $::env(LIB_FILES_SS) $::env(LIB_FILES_FF) $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
  }
  foreach corner_name $::corners {
    define_scene $corner_name -liberty [concat $::env(LIB_FILES_$corner_name) $::env(MACRO_LIB_FILES)]
  }
}

# worst setup and hold path at each corner
proc report_scenes {} {
  foreach corner_name $::corners {
    report_checks -path_delay min_max -scenes $corner_name -format end -group_path_count 1
  }
  report_tns
}
