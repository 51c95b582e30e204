Runs
====

Each row is one run of the flow at the commit named. Setup is at the slow
corner (SS, 0.63 V, 100 C) with scan flops, clock gates, 5% derating and
40 ps of setup uncertainty; before the clock tree the clocks are ideal and
the parasitics are estimated from placement. Hold, with 8 ps of uncertainty,
is at SS before the clock tree and the worst of SS and FF after it. Overflow
and DRC come with routing. Area is the core area. The records beside this
page give the worst paths and what each run decided. The route trial ran on a floorplan
edited by hand (see its record), and DRC there counts the router's own
markers only. Rows marked sign-off give the sign-off command's figures on
extracted parasitics, with DRC from the kit's deck and the router's
checker; the top's slack there is timed against the partitions' views.

==========  =======  ==============  =============  ======  ======  =======  ========  ========  ========  ===========
Date        Commit   Level           Stage          WNS ps  TNS ps  Hold ps  Overflow  DRC       Area um2  Record
==========  =======  ==============  =============  ======  ======  =======  ========  ========  ========  ===========
2026-12-22  0d38dba  all             synthesis      n/a     n/a     n/a      n/a       n/a       n/a       sizing
2026-12-23  8fa48d6  mcg_lane        placement      -16.0   -37     -7.8     n/a       n/a       24,192    placement
2026-12-23  8fa48d6  mcg_normgen     placement      21.5    0       -5.4     n/a       n/a       10,940    placement
2026-12-23  8fa48d6  mcg_top         placement      80.9    0       -5.8     n/a       n/a       149,410   placement
2026-12-23  65137d5  mcg_lane        route (trial)  58      0       11       0         0 router  24,192    route trial
2026-12-23  65137d5  mcg_normgen     route (trial)  72      0       13       0         0 router  10,940    route trial
2026-12-23  f5517d2  mcg_lane        placement      21.4    0       -7.8     n/a       n/a       24,192    route trial
2026-12-23  f5517d2  mcg_normgen     placement      15.8    0       -5.8     n/a       n/a       10,940    route trial
2026-12-23  f5517d2  mcg_top         placement      83.1    0       -4.4     n/a       n/a       149,410   route trial
2026-12-23  f5517d2  mcg_lane        global route   61.5    0       15.0     0         0 router  24,192    route trial
2026-12-23  c69ea8a  mcg_lane        sign-off       80.4    0       8.9      0         0         24,192    first full pass
2026-12-23  c69ea8a  mcg_normgen     sign-off       72.5    0       13.0     0         0         10,940    first full pass
2026-12-23  c69ea8a  mcg_top         sign-off       46.9    0       13.8     0         0         149,410   first full pass
2026-12-23  f0a1301  mcg_lane        sign-off       80.4    0       8.9      0         0         24,192    closure
2026-12-23  f0a1301  mcg_normgen     sign-off       72.5    0       13.0     0         0         10,940    closure
2026-12-23  f0a1301  mcg_top         sign-off       59.3    0       9.9      0         0         149,410   closure
2026-12-23  8148f55  mcg_lane        sign-off       57.0    0       9.4      0         0         24,192    release 1.0
2026-12-23  8148f55  mcg_normgen     sign-off       62.4    0       10.8     0         0         10,940    release 1.0
2026-12-23  8148f55  mcg_top         sign-off       38.3    0       9.2      0         0         149,410   release 1.0
2026-12-24  07b99c4  mcg_lane        sign-off       57.0    0       9.4      0         0         24,192    release 1.1
2026-12-24  07b99c4  mcg_normgen     sign-off       62.4    0       10.8     0         0         10,940    release 1.1
2026-12-24  ff89ba3  mcg_top         ECO sign-off   38.3    0       9.2      0         0         149,410   release 1.1
2026-12-24  f28e9de  mcg_lane_p2     sign-off       49.2    0       9.2      0         0         26,516    two-pipe closure
2026-12-24  f28e9de  mcg_normgen_p2  sign-off       62.4    0       10.8     0         0         10,940    two-pipe closure
2026-12-25  f28e9de  mcg_top_p2      sign-off       95.7    0       11.5     0         0         160,913   two-pipe closure
2026-12-25  a3c078d  mcg_top_p2      ECO sign-off   95.7    0       13.7     0         0         160,913   two-pipe top ECO
2026-12-25  42a8040  mcg_lane        sign-off       46.8    0       9.2      0         0         24,377    release 1.2
2026-12-25  42a8040  mcg_normgen     sign-off       62.4    0       10.8     0         0         10,940    release 1.2
2026-12-25  d4093c5  mcg_top         ECO sign-off   42.0    0       9.6      0         0         150,340   release 1.2
2026-12-25  42a8040  mcg_lane_p2     sign-off       44.7    0       8.9      0         0         26,501    two-pipe, 1.2 RTL
2026-12-25  42a8040  mcg_normgen_p2  sign-off       62.4    0       10.8     0         0         10,940    two-pipe, 1.2 RTL
2026-12-25  f88d616  mcg_top_p2      ECO sign-off   121.4   0       6.9      0         0         160,844   two-pipe, 1.2 RTL
2026-12-26  e207e47  mcg_lane        sign-off       46.8    0       9.2      0         0         24,377    fresh clone
2026-12-26  e207e47  mcg_normgen     sign-off       62.4    0       10.8     0         0         10,940    fresh clone
2026-12-26  e207e47  mcg_top         ECO sign-off   42.0    0       9.6      0         0         150,340   fresh clone
2026-12-26  40af214  mcg_lane_p2     sign-off       44.7    0       8.9      0         0         26,501    fresh clone
2026-12-26  40af214  mcg_normgen_p2  sign-off       62.4    0       10.8     0         0         10,940    fresh clone
2026-12-26  40af214  mcg_top_p2      ECO sign-off   121.4   0       6.9      0         0         160,844   fresh clone
==========  =======  ==============  =============  ======  ======  =======  ========  ========  ========  ===========
