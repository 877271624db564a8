include = "signoff/msc_slice.limits.toml"
design = "designs/msc_slice.json"

[[mode]]
name = "func"
sdc = ["constraints/msc_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/msc_slice.shift.sdc"]

# First-cut slice budgets: the top's wire takes 70% of the period on every
# port, as the SDC derives it.
[[timing.port]]
name = "*"
input_pct = [0, 70]
output_pct = [0, 70]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_64x21"
model = ["models/fakeram7_64x21.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the four chains after placement"

[files]
synth = "build/synth/msc_slice/msc_slice.v"
def = "build/msc_slice/final.def"
gds = "build/msc_slice/final.gds"
