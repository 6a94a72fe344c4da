{
  "top": "auklet_wdec",
  "files": [
    "rtl/auklet_wdec.v",
    "rtl/wdec_west_in.v",
    "rtl/wdec_dispatch.v",
    "rtl/wdec_bus_station.v",
    "rtl/wdec_config.v",
    "rtl/wdec_status.v",
    "rtl/wdec_bist_seq.v",
    "rtl/wdec_reset.v",
    "rtl/wdec_sync.v",
    "rtl/wdec_partition.v",
    "rtl/wdec_part_input.v",
    "rtl/wdec_header.v",
    "rtl/wdec_word_router.v",
    "rtl/wdec_table_builder.v",
    "rtl/wdec_lane.v",
    "rtl/wdec_context.v",
    "rtl/wdec_packer.v",
    "rtl/wdec_part_bist.v",
    "rtl/wdec_sram.v",
    "rtl/wdec_clock_gate.v"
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
    "sync": false
  },
  "bench": {
    "top": "auklet_wdec_tb",
    "files": [
      "tb/auklet_wdec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=table",
      "+test=bist",
      "+test=bist_refused",
      "+test=short",
      "+test=unbalanced",
      "+test=errors",
      "+test=config",
      "+test=reset",
      "+test=backpressure",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/wdec_model.py",
  "macros": [
    "fakeram7_256x32",
    "wdec_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/auklet_wdec.settings.tcl",
    "sdc": [
      "constraints/auklet_wdec.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_weights_per_lane_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
