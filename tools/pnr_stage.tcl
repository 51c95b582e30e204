# Runs one flow stage in laypnr with the end-of-run checks that suit it. The SI pins
# stay open from the scan swap to the stitch, and the partitions' scan inputs stay tied
# in the RTL until the stitch (STA-3793). From the clock tree on, the slow and fast
# libraries share one session as two scenes, which repeats their cell names (STA-9719)
# and has commands without -scenes take the first (STA-1556). ASAP7's LEF has no
# antenna rules (ANT-9700) and density rules that no routing step holds (DRT-9890).
set unstitched STA-3793
switch -glob $::env(PNR_STAGE) {
  2_* { check_run -allow $unstitched {clocked timed} }
  3_* - 4_* - 7_abstract { check_run -allow $unstitched {power_grid} }
  5_* { check_run -allow $unstitched {clocked power_grid} }
  6_* { check_run {clocked timed power_grid} }
  8_* { check_run -allow {STA-9719 STA-1556} {clocked timed power_grid placement} }
  9_* { check_run -allow {STA-9719 STA-1556 ANT-9700 DRT-9890} {clocked timed power_grid placement routed route_violations} }
  10_* { check_run -allow {STA-9719 STA-1556 DRT-9890} {clocked timed power_grid placement routed route_violations} }
  11_abstract { check_run {power_grid} }
  default { check_run {clocked timed} }
}
# Crosstalk cures off. Without set_signoff_aim, laypnr's repair still buffers resets,
# inputs of blocks and wires over hardened blocks against what their neighbours may
# couple onto them, which no limit or check of this flow asks for. The setting is kept
# in the database, and each stage sets it again once its design is loaded.
rename read_db read_stage_db
proc read_db {args} {
  read_stage_db {*}$args
  set_signoff_parts -noise_cures 0
}

source $::env(PNR_SCRIPT)
