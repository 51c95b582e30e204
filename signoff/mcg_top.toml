include = ["signoff/mcg_top.limits.toml", "signoff/mcg_top.bumps.toml", "signoff/mcg_top.common.toml"]
design = "designs/mcg_top.json"

# The routed top as the flow builds it: release 1.0, and the start of the hold ECO.
[files]
synth = "build/mcg_top/1_synth.v"
def = "build/mcg_top/final.def"
gds = "build/mcg_top/final.gds"
