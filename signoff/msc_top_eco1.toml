include = ["signoff/msc_top.limits.toml", "signoff/msc_top.power.toml"]
design = "designs/msc_top_eco1.json"
patience = 4   # the top reads 2 million fill cells; its clocks check alone ran past 27 minutes

[[mode]]
name = "func"
sdc = ["constraints/msc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/msc_top.shift.sdc"]

# Port drivers and loads as the SDC sets them. The budgets of the locked
# prefixes hold in shift mode too, and the reset and scan pins at the north
# edge take the NoC budget in both modes.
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
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_64x21"
model = ["models/fakeram7_64x21.v"]

# The slice of ECO 1, hardened once and placed four times, judged by its own
# sign-off run.
[[macro]]
name = "msc_slice"
lef = "build/msc_slice_eco1/abstract/msc_slice.lef"
gds = "build/msc_slice_eco1/final.gds"
lib = { slow = "build/msc_slice_eco1/abstract/msc_slice.slow.lib", typical = "build/msc_slice_eco1/abstract/msc_slice.typical.lib", fast = "build/msc_slice_eco1/abstract/msc_slice.fast.lib" }
report = "build/signoff/msc_slice_eco1/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the top's four chains after placement"

[files]
synth = "build/synth/msc_top/msc_top.v"
def = "build/msc_top_eco1/final.def"
gds = "build/msc_top_eco1/final.gds"

# No [frozen] table: the top's own layout in ECO 1 is the base top's byte for
# byte, since only the slices inside it change, and sign-off's frozen check
# refuses a start equal to the final layout. The ECO's frozen figures are
# judged at msc_slice_eco1, and make check-top-eco1-unchanged holds the top's
# final DEF and netlist to the base's.
