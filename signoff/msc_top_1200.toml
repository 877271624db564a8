include = ["signoff/msc_top_1200.limits.toml", "signoff/msc_top.power.toml"]
design = "designs/msc_top_1200.json"
patience = 4   # the top reads 2 million fill cells; its clocks check alone ran past 27 minutes

[[mode]]
name = "func"
sdc = ["constraints/msc_top_1200.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/msc_top.shift.sdc"]

# Port drivers and loads as the SDC sets them. In func the reset and scan
# pins at the north edge take the NoC share of the period, as the locked
# prefixes take theirs. Shift is the base's: every budget of the 1.1 GHz
# grade holds there against the 5 ns period.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# rst_n reaches only the reset register beside its pin at the north edge.
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_pct = [0.0, 49.5]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 49.5]
output_pct = [0.0, 49.5]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "noc*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "dram*"
modes = ["shift"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

[[timing.port]]
name = "codec*"
modes = ["shift"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_64x21"
model = ["models/fakeram7_64x21.v"]

# The grade's slice, hardened once and placed four times, judged by its own
# sign-off run.
[[macro]]
name = "msc_slice"
lef = "build/msc_slice_1200/abstract/msc_slice.lef"
gds = "build/msc_slice_1200/final.gds"
lib = { slow = "build/msc_slice_1200/abstract/msc_slice.slow.lib", typical = "build/msc_slice_1200/abstract/msc_slice.typical.lib", fast = "build/msc_slice_1200/abstract/msc_slice.fast.lib" }
report = "build/signoff/msc_slice_1200/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the top's four chains after placement"

[files]
synth = "build/synth/msc_top_1200/msc_top.v"
def = "build/msc_top_1200/final.def"
gds = "build/msc_top_1200/final.gds"
