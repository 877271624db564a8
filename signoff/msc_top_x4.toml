include = ["signoff/msc_top_x4.limits.toml", "signoff/msc_top_x4.power.toml"]
design = "designs/msc_top_x4.json"
patience = 4   # the top reads 2 million fill cells; its clocks check alone ran past 27 minutes

[[mode]]
name = "func"
sdc = ["constraints/msc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/msc_top.shift.sdc"]

# PORT BUDGETS
# The base's entries at 909 ps stand in until the derivative's budgets are
# set, which replace the entries from here to the macros. Port drivers and
# loads are as the SDC sets them. The budgets of the locked prefixes hold in
# shift mode too, and the reset and scan pins at the north edge take the NoC
# budget in both modes.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# rst_n reaches only the reset register beside its pin at the north edge.
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.450]

[[timing.port]]
name = "scan_*"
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
name = "fakeram7_256x256"
model = ["x4/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["x4/models/fakeram7_256x32.v"]

# The derivative's slice, hardened once and placed four times, judged by its
# own sign-off run.
[[macro]]
name = "msc_slice_x4"
lef = "build/msc_slice_x4/abstract/msc_slice_x4.lef"
gds = "build/msc_slice_x4/final.gds"
lib = { slow = "build/msc_slice_x4/abstract/msc_slice_x4.slow.lib", typical = "build/msc_slice_x4/abstract/msc_slice_x4.typical.lib", fast = "build/msc_slice_x4/abstract/msc_slice_x4.fast.lib" }
report = "build/signoff/msc_slice_x4/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the top's four chains after placement"

[files]
synth = "build/synth/msc_top_x4/msc_top_x4.v"
def = "build/msc_top_x4/final.def"
gds = "build/msc_top_x4/final.gds"
