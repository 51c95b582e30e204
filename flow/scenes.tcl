# Slow and fast corners in one session, the SRAMs' typical view at each and the
# partitions' own view of that corner. A partition has one clock, so each scene times
# as a session of its own would. The top's AXI clock may take the slow latency up to
# its gate at the fast corner too, which can only add hold repair.
set corners {SS FF}

proc read_scenes {} {
  foreach corner_name $::corners {
    set libs($corner_name) [concat $::env(LIB_FILES_$corner_name) [partition_views _$corner_name.lib]]
  }
  foreach lib [concat {*}[lmap corner_name $::corners {set libs($corner_name)}] $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
  }
  foreach corner_name $::corners {
    define_scene $corner_name -liberty [concat $libs($corner_name) $::env(MACRO_LIB_FILES)]
  }
}

# worst setup and hold path at each corner
proc report_scenes {} {
  foreach corner_name $::corners {
    report_checks -path_delay min_max -scenes $corner_name -format end -group_path_count 1
  }
  report_tns
}
