# The derivative's top after the hold ECO (eco/). The same limits and sign-off as
# its routed top, which is the ECO's start and stays frozen but for the added
# delay cells and the nets they split.
include = ["signoff/mcg_top_p2.limits.toml", "signoff/mcg_top_p2.bumps.toml", "signoff/mcg_top_p2.common.toml"]
design = "designs/mcg_top_p2.json"

[files]
synth = "build/mcg_top_p2/1_synth.v"
def = "build/mcg_top_p2_eco1/final.def"
gds = "build/mcg_top_p2_eco1/final.gds"

[frozen]
start = "build/mcg_top_p2/final.def"
keep = ["logic", "pins", "pin_order", "outline", "clock_tree", "placement"]

# The fix: one delay or buffer cell for each partition pin under the ECO margin
# of 11.5 ps in the start layout's port budgets (make eco-budgets VARIANT=p2):
# 53 pins, u_lane1/scan_in[3], 50 lane outputs (update, position and status
# bits) and two of the generator's nrm_valid outputs, so 53 cells. Fill gives way
# to them and goes back into the rest of each gap; the check counts no fill.
[[goal]]
figure = "cells_added"
max = 53

# no start cell moves
[[goal]]
figure = "cells_moved"
max = 0

# The two nets of each added cell, the pin's own and the new one (106), and one
# neighbour: the router moved a short M2 to M4 jog of _20264_ at (283.6, 58.8) um
# to give the delay cell of u_lane3/upd_data[13] beside it pin access. No other
# untouched net changed.
[[goal]]
figure = "nets_rerouted"
max = 107
