{
  "top": "msc_slice",
  "files": [
    "rtl/msc_cfg.v",
    "rtl/msc_clock_gate.v",
    "rtl/msc_feedthrough.v",
    "rtl/msc_fill.v",
    "rtl/msc_gated_bank.v",
    "rtl/msc_lookup.v",
    "rtl/msc_miss.v",
    "rtl/msc_rdsel.v",
    "rtl/msc_rr_arbiter.v",
    "rtl/msc_skid.v",
    "rtl/msc_slice.v",
    "rtl/msc_sram_data.v",
    "rtl/msc_sram_tag.v",
    "rtl/msc_wbgather.v"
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
      "rtl/msc_spine_cfg.v",
      "rtl/msc_top.v",
      "tb/msc_model.sv",
      "tb/msc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=mixed +seed=1",
      "+test=mixed +seed=2",
      "+test=mixed +seed=3",
      "+test=linesize +seed=1",
      "+test=config +seed=1",
      "+test=errors +seed=1",
      "+test=misstable +seed=1",
      "+test=missbw +seed=1",
      "+test=fillstarve +seed=1",
      "+test=streams +seed=1",
      "+test=reset +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/msc_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_64x21"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/msc_slice/setup.tcl",
    "sdc": [
      "constraints/msc_slice.func.sdc"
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
