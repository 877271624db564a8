models/fakeram7_64x21.v
models/fakeram7_64x256.v
rtl/msc_cfg.v
rtl/msc_clock_gate.v
rtl/msc_feedthrough.v
rtl/msc_fill.v
rtl/msc_gated_bank.v
rtl/msc_lookup.v
rtl/msc_miss.v
rtl/msc_rdsel.v
rtl/msc_rr_arbiter.v
rtl/msc_skid.v
rtl/msc_slice.v
rtl/msc_spine_cfg.v
rtl/msc_sram_data.v
rtl/msc_sram_tag.v
rtl/msc_top.v
rtl/msc_wbgather.v
tb/msc_model.sv
tb/msc_tb.sv
