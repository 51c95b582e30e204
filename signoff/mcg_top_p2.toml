# Top of the two-pipe derivative, on the two-pipe lanes (build/mcg_lane_p2) and the
# 1.x generator, each with its own sign-off run.
include = ["signoff/mcg_top_p2.limits.toml", "signoff/mcg_top_p2.bumps.toml", "signoff/mcg_top_p2.common.toml"]
design = "designs/mcg_top_p2.json"

# The routed top as the flow builds it, and the start of the hold ECO.
[files]
synth = "build/mcg_top_p2/1_synth.v"
def = "build/mcg_top_p2/final.def"
gds = "build/mcg_top_p2/final.gds"
