# The two-pipe derivative of the path lane: the same RTL with MCG_FMA_PIPES=2 (designs/mcg_lane_p2.json),
# laid out in build/mcg_lane_p2 by make signoff-p2.
include = "signoff/mcg_lane_p2.limits.toml"
design = "designs/mcg_lane_p2.json"

[files]
synth = "build/mcg_lane_p2/1_synth.v"
def = "build/mcg_lane_p2/final.def"
gds = "build/mcg_lane_p2/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mcg_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcg_lane.shift.sdc"]

# partition port budgets: 60% of the period outside, 40% inside
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# macros of the rest of the design, which the top-level bench simulates
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

# the lane in the system, instanced four times under the top
[[extra_bench]]
top = "mcg_tb"
defines = { MCG_FMA_PIPES = "2" }
files = [
  "rtl/mcg_pkg.sv",
  "rtl/mcg_axi.sv",
  "rtl/mcg_bank.sv",
  "rtl/mcg_clkrst.sv",
  "rtl/mcg_front.sv",
  "rtl/mcg_ng_corr.sv",
  "rtl/mcg_ng_ctrl.sv",
  "rtl/mcg_ng_icdf.sv",
  "rtl/mcg_ng_q21.sv",
  "rtl/mcg_ng_rng.sv",
  "rtl/mcg_normgen.sv",
  "rtl/mcg_seq.sv",
  "rtl/mcg_sram_128x64.sv",
  "rtl/mcg_sram_256x64.sv",
  "rtl/mcg_top.sv",
  "rtl/mcg_xbar.sv",
  "tb/mcg_tb.sv",
]
plusargs = [
  "+test=workload",
  "+test=smallest",
  "+test=odd_underlyings",
  "+test=contention",
  "+test=malformed",
  "+test=drain_fence",
  "+test=table_load",
  "+test=core_reset",
  "+test=axi_reset",
  "+test=reset_lengths",
  "+test=correlation",
  "+test=batches",
]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; scan_out is tied low in the RTL"

[[coverage.exclude]]
module = "mcg_exp32"
text = ["mant_raw[24] ? mant_raw[23:1]"]
reason = "T[i] * poly stays below 2^44 for every table index and reduced fraction (the largest mantissa, at i = 63, is 16,777,180), so mant_raw[24] is never set and the renormalizing arm is never taken"

[[coverage.exclude]]
module = "mcg_lane_ctrl"
text = ["token_pair[depth] == pair && token_under[depth] == under"]
reason = "a batch has at least 8 paths, so issue passes at least four pair and underlying entries before it returns to one, and the tokens reach back only one frame with one pipe and three with two. The interlock guards against schedule changes, and no legal descriptor trips it"
