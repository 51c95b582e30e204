# Runs one flow stage in laypnr with the end-of-run checks that suit it. Every stage
# comes before the clock tree, so the clock's slew and pulse-width limits and hold are
# left to later stages. The SI pins stay open from the scan swap to the stitch, and the
# partitions' scan inputs stay tied in the RTL until the stitch (STA-3793).
set unstitched STA-3793
switch -glob $::env(PNR_STAGE) {
  2_* { check_run -allow $unstitched {clocked timed} }
  3_* - 4_* - 7_abstract { check_run -allow $unstitched {power_grid} }
  5_* { check_run -allow $unstitched {clocked power_grid} }
  6_* { check_run {clocked timed power_grid} }
  default { check_run {clocked timed} }
}
source $::env(PNR_SCRIPT)
