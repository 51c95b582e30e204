# Runs the hold ECO on the routed top in laypnr, with the end-of-run checks of the
# flow's final stage: clocks reach their registers, every path is timed, the grid
# reaches every cell, placement is legal, and every net is routed without router
# violations. The two libraries share one session as two scenes, as in the stages
# from the clock tree on (STA-9719, STA-1556); ASAP7's density rules are held by no
# routing step (DRT-9890). The crosstalk cures stay off, as in every stage.
check_run -allow {STA-9719 STA-1556 DRT-9890} {clocked timed power_grid placement routed route_violations}
rename read_db read_eco_db
proc read_db {args} {
  read_eco_db {*}$args
  set_signoff_parts -noise_cures 0
}

source $::env(PNR_SCRIPT)
