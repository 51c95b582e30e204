# The top after the hold ECO (eco/), the released top of 1.x. The same limits and
# sign-off as the routed top, which is the ECO's start and stays frozen but for
# the added delay cells and the nets they split.
include = ["signoff/mcg_top.limits.toml", "signoff/mcg_top.bumps.toml", "signoff/mcg_top.common.toml"]
design = "designs/mcg_top.json"

[files]
synth = "build/mcg_top/1_synth.v"
def = "build/mcg_top_eco1/final.def"
gds = "build/mcg_top_eco1/final.gds"

[frozen]
start = "build/mcg_top/final.def"
keep = ["logic", "pins", "pin_order", "outline", "clock_tree", "placement"]

# The fix: one delay or buffer cell for each partition pin under the ECO margin
# of 11.5 ps in the start layout's port budgets (make eco-budgets): 7 pins, five
# lane outputs (u_lane0/sts_tag[4] and four update bits) and two of the
# generator's nrm_valid outputs, so 7 cells. Fill gives way to them and goes back
# into the rest of each gap; the check counts no fill.
[[goal]]
figure = "cells_added"
max = 7

# no start cell moves
[[goal]]
figure = "cells_moved"
max = 0

# the two nets of each added cell, the pin's own and the new one; no other net
# changed
[[goal]]
figure = "nets_rerouted"
max = 14
