Partition clock tree and routing trial
====================================  ====================  ===================
Figure (sign-off, timing and layout)  ``mcg_lane``          ``mcg_normgen``
====================================  ====================  ===================
setup, func, SS / TT / FF             +58 / +206 / +258 ps  +72 / n/a / +285 ps
hold, func, SS / TT / FF              +24 / +19 / +11 ps    +30 / +21 / +13 ps
setup, shift, SS                      +3,608 ps             +3,640 ps
clock latency / skew / port skew      238 / 25 / 13 ps      183 / 23 / 9 ps
worst clock slew at TT                27.4 ps               28.9 ps
router violations, opens, shorts      0, 0, 0               0, 0, 0
placed cells / utilisation            62,411 / 57.5%        35,191 / 58.6%
power / static IR drop                27.0 mW / 0.41%       18.0 mW / 0.41%
====================================  ====================  ===================

Two earlier passes of the lane failed clocks (a register leaf at 71 ps of
clock slew after an SRAM clock was hung on it) and electrical (ports without
a buffer), and a third failed parasitics, power and IR because repair buffers
had brackets in their names. The stage now gives each SRAM clock a buffer of
its own, keeps a buffer on every port, and names buffers without brackets.
Hold repair added about 7,900 buffers in the lane and 4,500 in the generator,
mostly on scan-in paths at FF. Figures on paths through the SRAMs rest on
their typical-only view and are estimates.

These figures come from the hand-edited floorplan. Commit ``f5517d2`` then
made the floorplan stand the three SRAMs upright (found by query, pins toward
the logic) and the floorplan check hold that orientation. From an empty build
folder at that commit every level placed and passed its floorplan and early
checks (placed WNS +21.4 ps in the lane, +15.8 ps in the generator and
+83.1 ps at the top), the lane's placed netlist was proved equal to its RTL,
and ``make route-mcg_lane`` routed the lane with no violation: the detailed
router went from 1,000 markers to 0 in four passes, with +61.5 ps of setup
and +15.0 ps of hold at global route. The sign-off figures above were not
repeated on that commit. DRC, LVS, the routed netlist's equivalence, the
generator's route on the committed floorplan and the top were not run.
