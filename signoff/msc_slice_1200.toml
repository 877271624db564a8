include = "signoff/msc_slice_1200.limits.toml"
design = "designs/msc_slice_1200.json"

[[mode]]
name = "func"
sdc = ["constraints/msc_slice_1200.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/msc_slice.shift.sdc"]

# The grade's slice budgets (the specification, Port budgets of the 1.2 GHz
# grade): in func each interface group has its own budget outside the slice,
# as the SDC sets it, and none is below 440 ps. Shift is the base's: the
# top's wire takes 70% of the period on every port but scan_en.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0, 0.440]
output_ns = [0, 0.440]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# scan_en is timed in shift with a budget of its own (the specification, The
# rebudget). It stands ahead of the shift entry for every port, because an
# entry after that one could only raise the budget.
[[timing.port]]
name = "scan_en*"
modes = ["shift"]
input_ns = [0, 2.775]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 70]
output_pct = [0, 70]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_en*"
modes = ["func"]
input_ns = [0, 0.583]

[[timing.port]]
name = "slice_id*"
modes = ["func"]
input_ns = [0, 0.583]

[[timing.port]]
name = "cfg_addr*"
modes = ["func"]
input_ns = [0, 0.500]

[[timing.port]]
name = "cfg_data*"
modes = ["func"]
input_ns = [0, 0.510]

[[timing.port]]
name = "cfg_id*"
modes = ["func"]
input_ns = [0, 0.550]

[[timing.port]]
name = "cfg_src*"
modes = ["func"]
input_ns = [0, 0.510]

[[timing.port]]
name = "cfg_valid*"
modes = ["func"]
input_ns = [0, 0.485]

[[timing.port]]
name = "cfg_write*"
modes = ["func"]
input_ns = [0, 0.515]

[[timing.port]]
name = "dram_cmd_addr*"
modes = ["func"]
output_ns = [0, 0.575]

[[timing.port]]
name = "dram_cmd_id*"
modes = ["func"]
output_ns = [0, 0.540]

[[timing.port]]
name = "dram_cmd_ready*"
modes = ["func"]
input_ns = [0, 0.445]

[[timing.port]]
name = "dram_cmd_size*"
modes = ["func"]
output_ns = [0, 0.545]

[[timing.port]]
name = "dram_cmd_valid*"
modes = ["func"]
output_ns = [0, 0.535]

[[timing.port]]
name = "dram_cmd_write*"
modes = ["func"]
output_ns = [0, 0.515]

[[timing.port]]
name = "dram_fill_data*"
modes = ["func"]
input_ns = [0, 0.550]

[[timing.port]]
name = "dram_fill_id*"
modes = ["func"]
input_ns = [0, 0.525]

[[timing.port]]
name = "dram_fill_ready*"
modes = ["func"]
output_ns = [0, 0.565]

[[timing.port]]
name = "dram_fill_valid*"
modes = ["func"]
input_ns = [0, 0.470]

[[timing.port]]
name = "dram_wb_data*"
modes = ["func"]
output_ns = [0, 0.565]

[[timing.port]]
name = "dram_wb_ready*"
modes = ["func"]
input_ns = [0, 0.460]

[[timing.port]]
name = "dram_wb_valid*"
modes = ["func"]
output_ns = [0, 0.560]

[[timing.port]]
name = "ft_in_data*"
modes = ["func"]
input_ns = [0, 0.590]

[[timing.port]]
name = "ft_in_ready*"
modes = ["func"]
output_ns = [0, 0.540]

[[timing.port]]
name = "ft_in_valid*"
modes = ["func"]
input_ns = [0, 0.515]

[[timing.port]]
name = "ft_out_data*"
modes = ["func"]
output_ns = [0, 0.560]

[[timing.port]]
name = "ft_out_ready*"
modes = ["func"]
input_ns = [0, 0.515]

[[timing.port]]
name = "ft_out_valid*"
modes = ["func"]
output_ns = [0, 0.530]

[[timing.port]]
name = "noc_req_addr*"
modes = ["func"]
input_ns = [0, 0.550]

[[timing.port]]
name = "noc_req_data*"
modes = ["func"]
input_ns = [0, 0.545]

[[timing.port]]
name = "noc_req_id*"
modes = ["func"]
input_ns = [0, 0.520]

[[timing.port]]
name = "noc_req_op*"
modes = ["func"]
input_ns = [0, 0.500]

[[timing.port]]
name = "noc_req_ready*"
modes = ["func"]
output_ns = [0, 0.595]

[[timing.port]]
name = "noc_req_valid*"
modes = ["func"]
input_ns = [0, 0.505]

[[timing.port]]
name = "noc_rsp_data*"
modes = ["func"]
output_ns = [0, 0.580]

[[timing.port]]
name = "noc_rsp_err*"
modes = ["func"]
output_ns = [0, 0.520]

[[timing.port]]
name = "noc_rsp_id*"
modes = ["func"]
output_ns = [0, 0.530]

[[timing.port]]
name = "noc_rsp_op*"
modes = ["func"]
output_ns = [0, 0.515]

[[timing.port]]
name = "noc_rsp_ready*"
modes = ["func"]
input_ns = [0, 0.480]

[[timing.port]]
name = "noc_rsp_valid*"
modes = ["func"]
output_ns = [0, 0.535]

[[timing.port]]
name = "rst_n*"
modes = ["func"]
input_ns = [0, 0.440]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0, 0.605]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0, 0.650]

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
synth = "build/synth/msc_slice_1200/msc_slice.v"
def = "build/msc_slice_1200/final.def"
gds = "build/msc_slice_1200/final.gds"

# A slice that takes the data SRAMs' output a cycle after the read cycle must
# fail the bench. The grade is built from the patched copies of the sources,
# so the case patches the copy of the slice.
[[fault]]
patch = "tests/cases/sram_late_capture_eco1.patch"
fails = "bench"
