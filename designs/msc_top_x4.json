{
  "top": "msc_top_x4",
  "files": [
    "build/x4/src/rtl/msc_cfg.v",
    "build/x4/src/rtl/msc_clock_gate.v",
    "build/x4/src/rtl/msc_feedthrough.v",
    "build/x4/src/rtl/msc_fill.v",
    "build/x4/src/rtl/msc_gated_bank.v",
    "build/x4/src/rtl/msc_lookup.v",
    "build/x4/src/rtl/msc_miss.v",
    "build/x4/src/rtl/msc_rdsel.v",
    "build/x4/src/rtl/msc_rr_arbiter.v",
    "build/x4/src/rtl/msc_skid.v",
    "build/x4/src/rtl/msc_slice.v",
    "build/x4/src/rtl/msc_spine_cfg.v",
    "build/x4/src/rtl/msc_sram_data.v",
    "build/x4/src/rtl/msc_sram_tag.v",
    "build/x4/src/rtl/msc_top.v",
    "build/x4/src/rtl/msc_wbgather.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "msc_tb",
    "files": [
      "build/x4/src/tb/msc_model.sv",
      "build/x4/src/tb/msc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=mixed +seed=1",
      "+test=mixed +seed=2",
      "+test=mixed +seed=3",
      "+test=linesize +seed=1",
      "+test=config +seed=1",
      "+test=errors,clearonread +seed=1",
      "+test=misstable +seed=1",
      "+test=missbw +seed=1",
      "+test=fillstarve,rowbits +seed=1",
      "+test=streams,tagbits +seed=1",
      "+test=reset,allrows +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/x4/src/tb/msc_model.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_256x32",
    "msc_slice_x4"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/msc_top/settings.tcl",
    "sdc": [
      "constraints/msc_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_read_hits_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
