# The generator in the two-pipe derivative: the 1.x layout as it is (build/mcg_normgen), signed off
# on the derivative's file list and workload (designs/mcg_normgen_p2.json, MCG_FMA_PIPES=2), so that
# its power and IR drop are those of the full-rate normal bus.
include = "signoff/mcg_normgen_p2.limits.toml"
design = "designs/mcg_normgen_p2.json"

[files]
synth = "build/mcg_normgen/1_synth.v"
def = "build/mcg_normgen/final.def"
gds = "build/mcg_normgen/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mcg_normgen.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcg_normgen.shift.sdc"]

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
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

# macros of the rest of the design, which the top-level bench simulates
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; scan_out is tied low in the RTL"

# The register matching takes meta_valid[0], which is the random pipe's output register
# u_rng.valid[13] under another name, one stage off, and every stage of the metadata pipe
# after it. The placed netlist is proved equal to the RTL with those registers free
# (make equivalence-mcg_normgen).
[[retimed]]
registers = ["meta_valid*", "u_rng.valid*"]
reason = "meta_valid[0] is u_rng.valid[13] by another name, which puts the register matching one stage off; the netlist is proved equal to the RTL with registers free"

