# Sign-off of the derivative's top, shared by the routed top (mcg_top_p2.toml) and
# the hold ECO on it (mcg_top_p2_eco1.toml), which differ only in their layout files.

[[mode]]
name = "func"
sdc = ["constraints/mcg_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcg_top.shift.sdc"]

# scan ports carry the core budget in functional mode, where scan_en is held low
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "mcg_lane"
lef = "build/mcg_lane_p2/mcg_lane.lef"
gds = "build/mcg_lane_p2/final.gds"
lib = { slow = "build/mcg_lane_p2/mcg_lane_SS.lib", typical = "build/mcg_lane_p2/mcg_lane_TT.lib", fast = "build/mcg_lane_p2/mcg_lane_FF.lib" }
report = "build/signoff/mcg_lane_p2/report.json"

[[macro]]
name = "mcg_normgen"
lef = "build/mcg_normgen/mcg_normgen.lef"
gds = "build/mcg_normgen/final.gds"
lib = { slow = "build/mcg_normgen/mcg_normgen_SS.lib", typical = "build/mcg_normgen/mcg_normgen_TT.lib", fast = "build/mcg_normgen/mcg_normgen_FF.lib" }
report = "build/signoff/mcg_normgen_p2/report.json"

[[inserted]]
hold = { scan_en = 0, "u_lane*/scan_in*" = 0, "u_normgen/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, through the partitions' own chains; the RTL ties scan_out low and the partitions' scan_in, which a partition reads only while scan_en is high"

[[coverage.exclude]]
module = "mcg_exp32"
text = ["mant_raw[24] ? mant_raw[23:1]"]
reason = "T[i] * poly stays below 2^44 for every table index and reduced fraction (the largest mantissa, at i = 63, is 16,777,180), so mant_raw[24] is never set and the renormalizing arm is never taken"

[[coverage.exclude]]
module = "mcg_fp32_zq"
text = ["if (is_nan)"]
reason = "the score unit converts only the generator's normals, which are integer conversions and never NaN"

[[coverage.exclude]]
module = "mcg_lane_ctrl"
text = ["token_pair[depth] == pair && token_under[depth] == under"]
reason = "a batch has at least 8 paths, so issue passes at least four pair and underlying entries before it returns to one, and the tokens reach back only one frame with one pipe and three with two. The interlock guards against schedule changes, and no legal descriptor trips it"

[[coverage.exclude]]
module = "mcg_seq"
text = ["if (command_step)"]
reason = "a claimed lane is idle and keeps its job port ready through the whole descriptor, and the generator holds no words of that lane, so the start or discard word is never held in COMMAND"

[[coverage.exclude]]
module = "mcg_seq"
text = ["default: begin"]
reason = "the state register holds seven states in three bits, and no input leads to the eighth code, which the arm would send back to IDLE"
