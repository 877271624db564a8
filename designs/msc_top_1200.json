{
  "top": "msc_top",
  "files": [
    "build/eco1/src/rtl/msc_cfg.v",
    "build/eco1/src/rtl/msc_clock_gate.v",
    "build/eco1/src/rtl/msc_feedthrough.v",
    "build/eco1/src/rtl/msc_fill.v",
    "build/eco1/src/rtl/msc_gated_bank.v",
    "build/eco1/src/rtl/msc_lookup.v",
    "build/eco1/src/rtl/msc_miss.v",
    "build/eco1/src/rtl/msc_rdsel.v",
    "build/eco1/src/rtl/msc_rr_arbiter.v",
    "build/eco1/src/rtl/msc_skid.v",
    "build/eco1/src/rtl/msc_slice.v",
    "build/eco1/src/rtl/msc_spine_cfg.v",
    "build/eco1/src/rtl/msc_sram_data.v",
    "build/eco1/src/rtl/msc_sram_tag.v",
    "build/eco1/src/rtl/msc_top.v",
    "build/eco1/src/rtl/msc_wbgather.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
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
      "build/eco1/src/tb/msc_model.sv",
      "build/eco1/src/tb/msc_tb.sv"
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
      "+test=fillstarve +seed=1",
      "+test=streams +seed=1",
      "+test=reset +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/tb/msc_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_64x21",
    "msc_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/msc_top/settings.tcl",
    "sdc": [
      "constraints/msc_top_1200.func.sdc"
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
